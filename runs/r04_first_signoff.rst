r04: first whole sign-off run
=============================

``signoff run signoff/hv_slicer.toml`` with 6 jobs, on a snapshot of the
routed layout taken while the layout stages of r03 were still being written
(commit 0192355 plus uncommitted layout scripts), 19 minutes. It reached a
verdict on every check: 21 passed, 9 failed.

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 35959 of the 100000 cells planned
   PASS  crossings    2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.457 % (at most 3), 31.2 mV at u_sideband.g_bank[11].u_bank.u_ram.u_macro
           fail drop/VSS: 5.4756 % (at most 3), 38.3 mV at u_sideband.g_bank[11].u_bank.u_ram.u_macro
   FAIL  routing      5 of 9 items passed
           fail rules/Metal_Spacing/M4: 33 ...: VDD and _05025_ at 125.906 34.092 um ...
   FAIL  drc          2 of 32 items passed
           fail gds/cells: 530560 cells differ between the GDS and the database ...
   FAIL  lvs          1 of 3 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.001149 ns (at least 0), scan_in[24] to
                u_sideband.g_bank[10].u_bank.write_pointer[2]$_SDFF_PP0_/SI
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hv_valid
   figures: setup_slack_ns=0.014499 hold_slack_ns=-0.001149 power_mw=177.03
            cell_area_um2=8244.1 wire_length_um=7.9625e+05

Diagnosis and what followed:

- **drc and lvs.** The GDS merge of that snapshot put the filler cells at the
  wrong places, so the deck's front-end errors and the cell mismatch come from
  the merge, not the layout. The merge script was rewritten (r03) to stream the
  cells from the same views and to fail on a cell without layout.
- **routing.** All 51 markers are M4 spacing at the bank macros' pin edge, where
  the platform's view runs the supply stripes 24 nm from the pins. The layout
  now uses a view with the stripes clipped to the macro's obstruction, and the
  sign-off configuration names it.
- **ir.** The drop peaks at bank 11, with 2 mW a bank macro over the M5 macro
  straps; the feed points are 30 um apart as the integration notes state.
  This is still open.
- **slack.** One scan input path misses hold by 1.1 ps at the fast corner.
- **electrical.** ``hv_valid`` reaches logic without a port buffer.
- **structure** failed only on an ``[[allow]]`` entry that matched nothing
  (removed), **rebuilt** on the missing ``[power]`` header in the generated
  feed-point file (fixed in the generator), and **record** on the absent
  ``runs/signoff.csv``.
