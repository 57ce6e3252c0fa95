r15: make signoff at 8416c9b, stopped in the ECO
================================================

``make signoff CORES=13`` at ``8416c9b`` in a fresh clone with an empty
``build/``, the first whole run with r14's shallower tree. It was stopped by
hand in the second ECO round, 1 h 29 min in, because the ECO was making the
SRAM clocks later with each round.

Flow
----

The tree stage printed r14's figures (``tree depth: 713 tree buffers
removed``, balance passes ending at ``clk sinks from 2.092 to 2.381 ns``,
2,111 hold buffers), and detailed routing ended with no violation. On the
routed base layout, with the SPEF files of the first ECO round's sign-off
parasitics run, the project's clock-tree check passed::

    CLOCK clk slow func sinks 6675 latest 2.5577 at u_reg_file.g_cal_active[1].values[143]$_DFF_PN0_/CLK earliest 2.0478 at u_bank_s1_b1.u_macro/B_CLK
    FIGURE clock_insertion_max_ns_clk 2.558
    FIGURE clock_skew_ns_clk 0.510
    CHECK PASS clock_tree

Setup came to +0.231 ns at that extraction (r13: +0.098 ns) and hold to
+0.049 ns.

ECO
---

The first round found 18 slew and 15 capacitance misses, and every SRAM clock
pin over the ECO's 130 ps trigger for the 150 ps clock-pin slew limit::

    eco: clock pin u_bank_s1_b3.u_macro/A_CLK at 0.265 ns typical
    eco: 6 clock slew buffers

The removal of tree levels had also taken the buffers in front of the SRAM
clock pins, so one tree buffer drove several SRAMs. The ECO's ``sg13g2_buf_4``
per net did not bring the pins under the trigger (0.156 to 0.232 ns in round
2), and each added stage made the SRAM clocks later. Round 2 read::

    eco before: setup WNS (slow) -0.070 ns, TNS -0.744 ns / hold WNS (fast) -0.095 ns, TNS -0.195 ns / slew misses 9, ...
    eco: 4 clock slew buffers
    eco repaired: setup WNS (slow) -0.205 ns, TNS -8.404 ns / hold WNS (fast) 0.031 ns, ...

The run was stopped there, as another round would have added a further stage
on the same pins.

Fix
---

The tree-depth step now keeps every tree buffer whose own net or whose
driver's net reaches an SRAM clock pin, so the SRAMs keep the tree builder's
buffers as in r13. A tree stage and a routing with that change follow in
r14's record. r16 is the whole run that is to show it.
