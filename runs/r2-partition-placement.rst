R2: partition placed at 833 ps
==============================

``make place-nibble`` on the SRAM floorplan (maps against the east edge, host
map in MX below the DRAM map in R0, rows cut back 2.16 um in front of the pin
fields). The flow's report after detailed placement::

    detailed place report_tns
    tns max -5.86
    detailed place report_wns
    wns max -3.64

Our own timing report on the same database, with the functional-mode
sign-off constraints at the slow corner, is a little worse::

    setup WNS -13.8 ps, TNS -59.0 ps
    hold WNS 9.4 ps, TNS 0.0 ps
    u_training/u_eye_analysis/g_lane[0].u_lane/best8_q[1][8]$_DFF_P_/D  779.7  793.5  -13.8 (VIOLATED)
    u_training/u_eye_analysis/g_lane[0].u_lane/start8_q[3][0]$_DFF_P_/D 779.6  791.6  -12.0 (VIOLATED)

The database holds 17,954 cells and 1,235 taps (2,603 um2) at 53.3% of the
core less the SRAMs, with 7,670 LVT, 10,280 RVT and 4 SLVT cells. Our floorplan
check passes on it.

Every failing path starts at the map select ``u_sweep_ctrl/sweep_host`` and
ends in a lane's first stage. About 285 ps go on fanning the select out to the
256-bit host/DRAM read-data mux (INVx8, INVx8, BUFx6f, BUFx2, fan-outs 14, 39,
18 and 7), then about ten levels of lane logic follow. The WNS is inside the
target of -42 ps for this stage. The fix for the next pass is a local copy of
the select for each lane (the select only changes at the start of a sweep,
when no row is in the lanes), which the clock-tree stage's repair may also
clone.

Not run here: clock tree, routing, extraction.
