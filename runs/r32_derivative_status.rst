r32: the derivative's build again, with make's status kept
==========================================================

``make signoff GRADE=7ns CORES=6`` from an empty ``build/`` in a fresh clone
at ``da6060d`` ran from 03:41 to 04:46, beside r31. The flow's stages keep
their pinned 8 threads, and ``CORES`` sets only sign-off's. The derivative's RTL,
constraints and flow are r30's (``739f23d``). The commit changes only how
``make signoff`` reports: sign-off's status and the checks' are now kept.

The run repeated r30 figure for figure. Global routing ended without
overflow, with 6,772,759 um of wire, and the stage's repair then read::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.049 |      -88.0 |     -163.3 |   1165 | u_gridder.g_lane\[0\].u_lane.write_data\[28\]$_DFF_P_/D
    final |       0 |    1236 |      442 |      0 |   414 |    +0.4% |   -0.639 |      -31.3 |       -6.5 |    398 | u_reg_file.bus_read_data\[27\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1421 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.869 | -182.557 | u_reg_file.g_cal_staged[0].g_word[0].high_word[20]$_DFF_PN0_/SCD

The hold repair stalled at -1.224 ns, and OpenROAD stopped inside its
incremental routing after 41 minutes in the stage, as in r30::

    [ERROR DRT-9419] Inst rebuffer36846 not found in insts_set_
    Error: global_route.tcl, 121 DRT-9419
    make: *** [flow/flow.mk:17: gds] Error 2
    MAKE EXIT 2

``make signoff GRADE=7ns`` exited 2 at the global route, so sign-off and the
project checks did not run, and there is no verdict line. The derivative
stays open in the pending list. Its floorplan and tree were not changed for
this run, and no layout picture was made, since no routed database exists.
