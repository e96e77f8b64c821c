T4: committed top RTL
=====================

Run T4 took the committed top RTL, with the partition views of run P4, as
far as the scan stitch, where it stopped as run T1 did:

.. code-block:: text

   scan stitch: 4489 flops on clk need chains of 1123, over 400

The committed package still gives the spine four core chains. The finding of
T1 stands: the spine needs at least twelve core chains, and its ring chain
holds 392 of at most 400 flops. The stages before the stitch passed.
