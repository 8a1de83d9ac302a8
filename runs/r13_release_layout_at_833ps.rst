r13: the release layout timed at 833.3 ps
=========================================

The release layout (run r10's, commit 24c50c0) was timed with the functional
constraints at the 1.2 GHz grade's period, with no rebuild, by
``scripts/slack_classes.tcl`` at commit 4c4cb15 on sign-off's own SS
extraction (the same run is now ``make slack-classes GRADE=1g2
CLASSES_DEF=build/flow/final.def
CLASSES_SPEF_DIR=build/signoff/hv_slicer/parasitics``). The script groups
every failing endpoint by its start and end register, with bit indices
dropped.
This record replaces the plan's estimate of the failing classes.

.. code-block:: text

   corner SS  sdc func.sdc  endpoints with slack below 0.0 ps
   setup -112.5 ps  hold 16.5 ps

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Endpoints
     - Worst (ps)
     - Worst endpoint
   * - bank ``flush_drop_count`` to counters ``flush_group``
     - 10
     - −112.5
     - ``u_counters.flush_group[1][8]``
   * - counters ``increment`` to ``count`` (the counters' adder)
     - 44
     - −108.2
     - ``u_counters.g_counter[3].count[27]``
   * - ``u_xbar.s3_fields`` to bank ``total_count``
     - 113
     - −97.2
     - ``u_sideband.g_bank[9].u_bank.total_count[4]``
   * - ``u_xbar.s3_data`` to the bank macros' write data
     - 11
     - −94.4
     - ``g_bank[14]`` macro ``wdata_in[53]``
   * - ``u_xbar.s3_data`` to the prefetch entries
     - 34
     - −87.1
     - ``g_bank[5].u_bank.g_prefetch[1].entry[53]``
   * - bank ``defer_low`` to the macros and prefetch entries
     - 12
     - −85.4
     - ``g_bank[2]`` macro ``wdata_in[53]``
   * - bank ``age_drop_event`` to counters ``age_drop_first``
     - 3
     - −85.2
     - ``u_counters.age_drop_first[3]``
   * - port ``cfg_rst_n`` to the S1 clock gate's enable
     - 1
     - −80.4
     - ``u_capture.u_s1_gate.u_icg/ENA``
   * - ``u_xbar.s3_fields`` to the prefetch entries and their gates
     - 2,358
     - −71.7
     - ``g_bank[9].u_bank.g_prefetch[1].u_gate.u_icg/ENA``
   * - ``u_xbar.s3_fields`` to ``prefetch_count`` and ``s4_drain_age``
     - 14
     - −69.3
     - ``g_bank[1].u_bank.prefetch_count[1]``
   * - profile macro read data to the engine
     - 3
     - −58.6
     - ``u_engine.engine_ce``
   * - slot ``s3_index`` to ``s4_data`` (S3 to S4, 32:1 multiplexer)
     - 14
     - −27.8
     - ``u_xbar.g_slot[6].u_slot.s4_data[30]``
   * - S6 and S5 to the flit pins and ``s5_header``
     - 6
     - −9.6
     - ``flit_data[515]``
   * - six further classes of one endpoint each
     - 6
     - −38 to −3
     - counters, scan_out, engine, a bank gate, ``s1_valid``

The plan expected the container bus into the slot multiplexers (S3 to S4) to
be the worst at about −118 ps. On the routed release layout that class misses
by only 27.8 ps; the worst classes are instead the side-band banks' paths
from S3 and the event counters, with 2,600 failing endpoints in all. The place-and-route
tool's path breakdown of the same layout (``report_failing_paths``) put the
time of the counters' paths almost all in logic (757 ps of 21 gates over
45 um, with no buffer), and that of the bank paths in logic and repeaters
(about 500 ps and 200 ps over 150 to 250 um). Both pointed first at synthesis
and repair for the shorter period rather than at the wires. Hold was met
(+16.5 ps at SS, and +7.1 ps at FF in the release record).
