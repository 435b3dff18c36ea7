R3 and R4: top placed with the partition's abstract
===================================================

The top was placed with six ``u_nibble_*`` macros in a row (the partition's
LEF from its floorplan and its Liberty view from R2), the top's own logic at
the west end, and the core widened to 474.23 x 133.11 um because the partition
came out 65.34 um wide.

In R3 the placer spread the command pipe along the whole row, and WNS was
-364 ps on the timelines' feedback paths. For R4 we fenced the top's own cells
into the 20 um west column. The detailed-placement optimizer then moved 63
cells out of the fence, so it is off at the top (``ENABLE_DPO = 0``). R4::

    setup WNS 163.3 ps, TNS 0.0 ps
    hold WNS 33.4 ps, TNS 0.0 ps
    u_cmd_pipe/_3808_/Y                   320.00  320.18   -0.18 (VIOLATED)

The longest control leg, a ``ctl_`` register to ``u_nibble_5/ctl_mpr_rd``,
arrives 390 ps after the clock against the partition's 450 ps input budget
(an estimate without a clock tree). One slew is 0.18 ps over its limit, left
for the clock-tree stage's repair.
