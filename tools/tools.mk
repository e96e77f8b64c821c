# Tool commands of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS ?= 4

# $(call synthesize,top,source list,constraints,output folder[,block name and view ...])
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# $(call layout,stage script,build folder,run record[,codes let pass, parted by spaces]): the
# run fails on a failed check, and stops where a constraint matches nothing or
# a value is guessed
layout = BUILD_DIR=$(2) LAYOUT_CHECKS=tools/layout_checks.tcl $(LAYOUT_TOOL) -threads $(TOOL_THREADS) --no-guess \
  --allow $(subst $(space),$(comma),$(strip $(CORNERS_LAYOUT_ALLOW) $(4))) --run-record $(3) -exit $(1)
empty :=
space := $(empty) $(empty)
comma := ,

# The slow and the fast corner are read into one session, so the timer warns
# that their cells share names (STA-9719) and that each mode has several
# scenes (STA-1556). Each scene names its own libraries, and the reports name
# their scenes. The fast library gives XOR2 and XNOR2 a non-unate arc beside
# the two unate ones that the slow library has, and the timer times the
# cells by the two (STA-1122).
CORNERS_LAYOUT_ALLOW := STA-9719 STA-1556 STA-1122

# A partition's one timing view holds the arcs of every mode, so the top's
# constants on its test pins cannot switch any off inside it (STA-3793); the
# top then times more arcs, never fewer
TOP_LAYOUT_ALLOW := STA-3793

# The router has no step for the LEF's metal density rules (DRT-9890); the
# sign-off DRC deck judges density. The kit's LEF has no antenna rules, so the
# antenna checks of routing and of the last stage have nothing to find and
# say so (ANT-9700).
ROUTE_LAYOUT_ALLOW := DRT-9890 ANT-9700

# The top's timing views leave out its clock-to-clock exceptions (LPN-0006):
# the crossings' bounds and hold waivers between clk and ring_clk, and those
# of the reset ports. Each such arc is then timed as a full single-cycle
# path, which is the tighter of the two.
TOP_VIEW_LAYOUT_ALLOW := LPN-0006 $(TOP_LAYOUT_ALLOW)
FINISH_LAYOUT_ALLOW := $(ROUTE_LAYOUT_ALLOW)

# The partitions' timing views carry no power, so the top's power report
# names them (STA-9720); the recovery stage counts standard cells only. Its
# power reports, before and after the swap, take the default activity at
# inputs without one (STA-9791), since they only show the change; sign-off
# prices power from the simulated workload.
RECOVER_LAYOUT_ALLOW := STA-9720 STA-9791

# $(call simulate,file list,top,seed)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,job file)
prove = $(EQUIV_TOOL) --config $(1)

# Lines of a layout or synthesis log worth showing while the flow runs
tool_summary = -e '/^\(Note: \[FLOW-040\]\|Warning:\|ERROR\|\[ERROR\|Error\|Check \|The run ends\)/p'
