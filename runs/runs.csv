run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
P1,srs_part,global placement (stopped),,,,,,3946,P1.rst
P2,srs_part,detailed placement,-49.5,-109.7,-7.8,,,,P2.rst
P3,srs_part,detailed routing,27.92,0,20.98,none reported,0,4165,P3.rst
T1,srs_top,scan stitch (stopped),-165.5,-2508.1,,,,2827,T1.rst
T2,srs_top,detailed placement,-177.0,-1484.5,-6.8,,,,T2.rst
T3,srs_top,detailed placement,-22.76,-43.3,12.78,,,3164,T3.rst
P4,srs_part,detailed routing,16.76,0,23.61,none reported,0,4246,P4.rst
T4,srs_top,scan stitch (stopped),,,,,,,T4.rst
