r05: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit 32dfe44, with an empty home
folder: synthesis, the layout to GDS (8 threads), the sign-off command with 6
jobs and the project's own checks on the final layout. 23 minutes in all, of
which sign-off took 19.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.4607 % (at most 3), 31.2 mV at u_sideband.g_bank[11].u_bank.u_ram.u_macro (240.916, 19.104)
           fail drop/VSS: 5.4759 % (at most 3), 38.3 mV at u_sideband.g_bank[11].u_bank.u_ram.u_macro (240.916, 18.72)
   FAIL  drc          2 of 31 items passed
           fail gds/cells: 533264 cells differ between the GDS and the database: FILLER_101_10 ...
   FAIL  lvs          1 of 3 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hv_valid
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.01198 hold_slack_ns=0.006398 power_mw=176.96
            cell_area_um2=8145.8 wire_length_um=7.9624e+05
   SIGNOFF FAIL hv_slicer (not signed off): 24 passed; failed: ir, drc, lvs, electrical, record

The own checks after it all passed: the floorplan check, the scan shift
through all 32 chains of ``final.v`` (``SCAN SHIFT PASS``), the 17 simulator
runs (four-state, random and all-ones starts) and the unit benches. The bus
plan was generated from ``final.odb`` (5 buses over 200 um).

Setup (+12.0 ps) and hold (+6.4 ps) now pass at every corner in both modes,
and the router's checker finds nothing with the clipped bank view. What is
left:

- **drc, lvs.** The merged GDS still has its cells away from their places:
  the merge reads the DEF with the technology LEF alone, and KLayout warns
  that the DEF units (1,000) do not match its reader's (4,000 a micron), then
  makes a dummy macro for every cell. The deck's front-end errors follow from
  that.
- **ir.** Unchanged from r04: the drop peaks at the bank macros.
- **electrical.** ``hv_valid`` still has no port buffer.
- **record.** ``runs/signoff.csv`` does not exist yet.
