run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
P1,srs_part,global placement (stopped),,,,,,3946,P1.rst
P2,srs_part,detailed placement,-49.5,-109.7,-7.8,,,,P2.rst
P3,srs_part,detailed routing,27.92,0,20.98,none reported,0,4165,P3.rst
T1,srs_top,scan stitch (stopped),-165.5,-2508.1,,,,2827,T1.rst
T2,srs_top,detailed placement,-177.0,-1484.5,-6.8,,,,T2.rst
T3,srs_top,detailed placement,-22.76,-43.3,12.78,,,3164,T3.rst
P4,srs_part,detailed routing,16.76,0,23.61,none reported,0,4246,P4.rst
T4,srs_top,scan stitch (stopped),,,,,,,T4.rst
P5,srs_part,whole sign-off (GDS),31.82,0,9.66,none reported,0,4299,P5.rst
P6,srs_part,whole sign-off (GDS),29.75,0,9.21,none reported,0,3900,P6.rst
P7,srs_part,whole sign-off (GDS),29.91,0,11.09,none reported,0,3897,P7.rst
T5,srs_top,detailed routing (stopped),26.45,0,10.0,,152 ports without access,,T5.rst
T6,srs_top,detailed routing,22.13,0,10.01,none reported,5,,T6.rst
T7,srs_top,whole sign-off (GDS),8.96,0,12.82,none reported,2528,3414,T7.rst
P8,srs_part,whole sign-off (GDS),37.22,0,9.99,none reported,0,3907,P8.rst
T8,srs_top,whole sign-off (GDS),22.78,0,14.98,none reported,0,3460,T8.rst
P9,srs_part,whole sign-off (GDS),37.22,0,9.99,none reported,0,3907,P9.rst
T9,srs_top,whole sign-off (GDS),17.21,0,14.74,none reported,0,3502,T9.rst
M1,srs_top and srs_part (top figures),make signoff from a clean checkout (GDS and whole sign-off),17.21,0,14.74,none reported,0,3502,M1.rst
P10,srs_part,whole sign-off (GDS),37.22,0,9.99,none reported,0,3907,P10.rst
T10,srs_top,whole sign-off (GDS),17.21,0,14.74,none reported,0,3502,T10.rst
R1,srs_part and srs_top (top figures),whole sign-off with the release bars,17.21,0,14.74,none reported,0,3502,R1.rst
K1,srs_top,clock trace of run T9 (no layout run),17.21,0,14.74,,,3502,K1.rst
H1,srs_part and srs_top,hand-off constraints against the project's (P10 and T10 layouts),30.63,0,9.63,,,,H1.rst
T11,srs_top,GDS (layouts a to f) and whole sign-off (FAIL: mutants and levels),22.51,0,10.94,none reported,0,5444,T11.rst
P11,srs_part,whole sign-off of the P10 layout (PASS),37.22,0,9.99,none reported,0,3907,P11.rst
T12,srs_top,whole sign-off of the T11 layout (PASS),22.51,0,10.94,none reported,0,5444,T12.rst
R2,srs_part and srs_top (top figures),make signoff from a clean checkout of 290d678 (GDS and whole sign-off of both levels; own checks),22.51,0,10.94,none reported,0,5444,R2.rst
T13,srs_top,"GDS (layouts a to e) and whole sign-off of layouts c and e (PASS)",46.33,0,13.23,"none reported (d: overflow, stopped)",0,5147,T13.rst
R3,srs_part and srs_top (top figures),"make signoff SIGNOFF_FLAGS=--release from a clean checkout of 82d3d69 (GDS and whole sign-off of both levels with the release bars; own checks)",46.33,0,13.23,none reported,0,5147,R3.rst
E1,srs_top_eco,"ECO of 1.1's routed top to GDS and views; whole sign-off with --record (PASS)",48.61,0,13.23,none reported,0,5150,E1.rst
R4,srs_part and srs_top_eco (top figures),"make signoff ECO=1 SIGNOFF_FLAGS=--release from a clean checkout of 9da4fc8 (1.1 rebuilt, ECO applied, whole sign-off of srs_part and srs_top_eco with the release bars; own checks)",48.61,0,13.23,none reported,0,5150,R4.rst
B1,srs_part and srs_top (release 1.2),"baseline of the 1.3 recovery from run R4: power by component, full load, Vt mix, cells by stage and cause (no layout run)",,,,,,,B1.rst
P12,srs_part,"release 1.3 partition: make part-views part-gds with the 1.3 flow; whole sign-off with --record (PASS)",12.9,0,3.6,none reported,0,3871,P12.rst
T14,srs_top,"release 1.3 top on P12's views: make top-views top-gds; whole sign-off with --record (PASS); own checks",3.9,0,9.8,none reported,0,4778,T14.rst
R5,srs_part and srs_top (top figures),"make signoff SIGNOFF_FLAGS=--release from a clean checkout of 1cf6a8a (both levels SIGNOFF PASS with the release bars; own checks: clock pins and budgets fail)",3.9,0,9.8,none reported,0,4778,R5.rst
P13,srs_part,"release 1.4 partition: make part-gds with the 1.4 flow (read regions, pin access strips, routed repair); whole sign-off with --record (PASS)",14.5,0,6.0,none reported,0,3850,P13.rst
T15,srs_top,"release 1.4 top before the reference bank selects joined the strip: whole sign-off with --record (PASS); target check failed on a select 28.0 um from its macro",19.3,0,8.4,none reported,0,4745,T16.rst
T16,srs_top,"release 1.4 top on P13 views: make top-gds top-views; whole sign-off with --record (PASS); own checks",15.7,0,6.8,none reported,0,4735,T16.rst
R6,srs_part and srs_top (top figures),"make signoff SIGNOFF_FLAGS=--release from a clean checkout of 6198b8a (both levels SIGNOFF PASS with the release bars; every own check passes; exit 0)",15.7,0,6.8,none reported,0,4735,R6.rst
E2,srs_top_eco,"release 1.5 metal-only ECO on release 1.4's top: make eco-finish eco-gds; whole sign-off with --record (PASS); frozen V5 to M9",15.6,0,6.9,none reported,0,4734,E2.rst
R7,srs_part srs_top srs_top_eco,"make signoff ECO=1 SIGNOFF_FLAGS=--release from a clean checkout of 7d007fd; stopped after srs_part and srs_top passed, since the budgets table was written from 1.4's top",,,,,,,R8.rst
R8,srs_part srs_top srs_top_eco (ECO figures),"make signoff ECO=1 SIGNOFF_FLAGS=--release from a clean checkout of 0eaa340 (three levels SIGNOFF PASS with the release bars; every own check passes; exit 0)",15.6,0,6.9,none reported,0,4734,R8.rst
