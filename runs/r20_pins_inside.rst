r20: pins inside the outline
============================

Up to r19 each signal pin was placed with its centre on the die edge, so
158 of the 160 pin shapes reached 0.3 um past the outline, and the
abstract's pins past its ``SIZE``. Commit ``e567448`` (branch
``pins-inside``) places them with ``-force_to_die_boundary``, which moves
each one track inward, so that one side lies on the outline. The floorplan
check now counts pin shapes past the outline. It fails with 158 on the
layout of r16 to r19 and, in ``make floorplan-check-bad``, on a copy with
``clk`` moved out::

    FAIL pin shapes within the outline (226 shapes, 1 past it: clk)

The abstract's read-back also misses a pin past the outline. r20 is
``make signoff CORES=6`` from an empty ``build/`` at ``e567448``, run beside
r19.

Flow
----

The pins moved by 0.3 um, and placement came out different from r19's
(``3_5_place_dp d826a5c5`` against ``e944186b``). Global routing had no
overflow and 5,172,753 um of wire (r19: 5,191,228). Every pin shape of the
final database lies inside the outline::

    ok   pin shapes within the outline (226 shapes)

ECO
---

The ECO did not converge. Its first round on sign-off's extraction read
+0.029 ns setup and +0.038 ns hold with 6 capacitance misses, and rounds 1
to 4 touched 78, 6, 4 and 4 nets, until the round limit stopped it::

    eco: misses remain after 4 rounds; sign-off will list them

Each round after the first repeats one loop on the ``scan_en`` tree. A
second-level net of the tree drives eight ``scan_en_tree_2_*`` buffers and
one antenna diode. The shift session's ``repair_design`` counts the diode as
a ninth load over the kit's fanout limit of 8 and inserts an
``sg13g2_buf_1`` that takes the net over. The ECO's antenna repair then puts
a diode on the new, longer net, which again has nine loads, and the
``buf_1`` drives about 480 fF over it. The next func session finds its
slew over the limit (3.07 ns against 2.51 ns, slow), sizes it to
``buf_2``, and the shift session inserts the next ``buf_1``::

    round 2 shift, max fanout: fanout25332/X  8  9  (VIOLATED)
    round 3 shift, max fanout: fanout25336/X  8  9  (VIOLATED)
    round 4 func, max slew:    fanout25337/X  2.51  3.07  -0.57 (VIOLATED)

Sign-off counts a diode as capacitance and not as fanout, so only the slew
and capacitance misses are real.

Sign-off
--------

The whole sign-off run was stopped after the ECO, because it could not pass
and its DRC would have slowed r19's. ``signoff run --only timing`` on the
final layout gave::

    FAIL  electrical   14 of 19 items passed
      fail slew/func/slow_1p08V_125C: 10 pins over; worst scan_en_tree_2_2/A 3.008 ns (at most 2.507)
      fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout25338/X 478.1 fF (at most 300)
    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.034784 hold_slack_ns=0.037984

DRC, LVS, the other groups and the project's checks were not run on r20.

Verdict
-------

The pin change works, but the layout fails ``electrical``, so the change
stays off ``main``. The loop is the ECO's, and r20's layout exposed it. The
fix can go either in the ECO (no fanout repair that counts diodes) or in the
``scan_en`` tree (at most seven loads a net, which leaves room for a diode).
Either needs a new whole run. The picture is ``r20_routed.png``.
