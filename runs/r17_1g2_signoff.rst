r17: the 1.2 GHz grade's sign-off
=================================

``signoff run signoff/hv_slicer.toml -D grade=1g2 --record`` on the grade's
layout of commit 871a2d0 (routed slew repair with 10% in hand and the
strengthened macro grid), with its hand-off views built first, and the ``ir``
check alone with ``signoff/hv_slicer-1g2-ir.toml`` on the same layout.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 4 s
   FAIL  electrical   11 of 13 items passed, 562 s
           fail slew/func/SS: 2 pins over; worst load_slew25463/A 0.3754 ns (at most 0.32), load_slew25462/A 0.3647 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 565 s
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 1269 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (168.40, 83.56) in hv_slicer
   SIGNOFF FAIL hv_slicer-1g2 (not signed off): 27 passed; failed: drc, electrical

   hv_slicer-1g2-ir:  PASS  ir  drop/VDD 2.6546 % (at most 3), 18.6 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro
                                drop/VSS 2.3609 % (at most 3), 16.5 mV

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
   * - Setup at SS / TT / FF, func, at 833.3 ps (ps)
     - +25.5 / +112.3 / +153.5
   * - Hold at SS / TT / FF, func and shift (ps)
     - +18.3 / +11.5 / +5.4
   * - Setup at SS / TT / FF, shift (ps)
     - +5,517.1 / +5,665.2 / +5,750.0
   * - Workload throughput, cut latency
     - 960 Gb/s, 6 cycles in every run
   * - Cells after synthesis / after layout, SLVT
     - 35,744 / 59,568, 4,960 SLVT (8.3%)
   * - Power on the workload (TT, macros at 2.0 and 4.0 mW)
     - 205.9 mW, of which 152.8 mW in the macros
   * - Drop with the macros at 2.0 and 4.0 mW (main run)
     - 2.54% on VDD, 2.36% on VSS
   * - Drop with the macros at 2.4 and 4.8 mW (``ir`` run alone)
     - 2.65% on VDD, 2.36% on VSS

An earlier run of the same kind, on the layout before the grid change, failed
``electrical`` on 27 pins (the scan enable tree and repair buffers, up to
373 ps) and the ``ir`` run at 3.08% on ``VDD``; the routed slew repair and the
grid change of commits 3aa1d2b and 871a2d0 answer those. The routed slew
repair leaves two of its own repeaters over the limit: each is fed by a BUFx2
over a long wire that the flow's timing reads within the limit. With 30% in
hand it left four, and a second repair after routing its buffers left two new
ones (both tried on commit 445e1d7 and not kept). The V0.M1.AUX.3 marker is of
the kind that the final stage's repair of M1 crossings was written for, in a
shape that it does not find. Both stand in ``signoff/pending`` under the
grade's name; the released grade has neither.

The grade's bus plan (``doc/bus_plan_1g2.rst``, from this layout) gives the
container bus from S3 as 1,024 bits over 221 um on M4 (41%) and M6 (25%),
with the rest on M2, M3 and M5 and 3% in short M7 jogs, 4,693 repeaters and a
worst slack of +21.7 ps; the flit data from S6 runs on M4 (41%) and M6 (42%)
at +37.3 ps. Global routing after the tree overflowed by 14 single tracks
(run r15), which detailed routing closed.

.. image:: ../doc/layout_1g2.png
