Plan of hv_slicer
=================

``hv_slicer`` is the header-vector slicer at one die-crossing cut of the
switch pipeline. It is one flat ASAP7 block, built once and placed sixteen
times on the die. Every ``clk`` cycle it can take a 1,024-bit header vector
with 32 bits of metadata on its west edge and, exactly six cycles later, send
an 800-bit flit to the die-to-die adapter on its east edge. Its behaviour at
the ports is specified in ``Interface of hv_slicer``. This plan gives the
pipeline, the units, the clocks and resets, the floorplan and the budgets that
the implementation follows.

Pipeline
--------

A header accepted at edge *t* is held in S1 after edge *t*. It moves one stage
per edge and leaves the S6 output register after edge *t*\ +5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at the stage's edge
     - Work between this stage and the next
   * - S1
     - ``hv_data``, ``hv_meta``, valid, flush flag and table bit, at the west
       edge
     - The profile ID and the table bit address the active profile macro.
   * - S2
     - Profile macro read data (the macro's output is the S2 register);
       header data, metadata, valid, flush, table in the S2 station
     - Profile fields and the header travel east to the slot columns.
   * - S3
     - Container bus register at the west end of the slot columns; select
       and live bit in each slot column; deferral bits in each bank
     - Crossbar in each column; side-band write data selected and its parity
       formed; age test and drain decision in each bank.
   * - S4
     - Crossbar output of each slot; deferred container written into its
       bank; drained entry taken from the bank's head
     - Merge of live and drained containers, parity of live containers.
   * - S5
     - Slot data, slot headers and flit header
     - None
   * - S6
     - ``flit_valid`` and ``flit_data`` at the east edge
     -

The container bus runs eastward only, from the single S3 register at the west
end of the slot columns. No register is duplicated so that a bus would run
both ways past one point.

Units
-----

Each module has its own file in ``rtl/``. Per-slot logic (the slot
multiplexer, bank and merge of slot b) is one instance each, named with its
index, so that layout scripts find slot b's cells by name.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``hv_slicer``
     - Role
   * - ``reset_pipe``
     - ``u_core_reset``, ``u_cfg_reset`` and one in each unit
     - One register stage of a reset tree
   * - ``hv_capture``
     - ``u_capture``
     - S1 and S2 station, header acceptance, flush flag
   * - ``profile_table``
     - ``u_profile``
     - Two ``profile_ram`` (``u_table0``, ``u_table1``) and their port
       multiplexers
   * - ``slice_xbar``
     - ``u_xbar``
     - S3 container bus and station, 16 ``slot_mux`` (``u_slot0`` to
       ``u_slot15``)
   * - ``sideband_buffer``
     - ``u_sideband``
     - 16 ``sideband_bank`` (``u_bank0`` to ``u_bank15``), each on a
       ``sideband_ram`` (``u_ram``)
   * - ``drain_tag``
     - ``u_drain``
     - 16 ``slot_merge`` (``u_merge0`` to ``u_merge15``), flit header, S5 and
       S6
   * - ``event_counters``
     - ``u_counters``
     - The six event counters, on ``clk``
   * - ``cfg_engine``
     - ``u_engine``
     - The ``clk`` side of configuration: profile read-modify-write, swap,
       traffic enable, counter clear and capture
   * - ``cfg_axi``
     - ``u_axi``
     - AXI4-Lite slave and STATUS on ``cfg_clk``
   * - ``profile_ram``, ``sideband_ram``, ``clock_gate``
     - wrappers
     - The only modules that name kit cells or macros
       (``fakeram7_64x256``, ``fakeregfile_128x64``, ``ICGx1_ASAP7_75t_L``)

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Signals are named by the stage at which they are registered. Vectors over
slots or banks put slot b at ``[b]`` (or ``[W*b +: W]``).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``hv_capture``
     - ``profile_table``
     - ``s1_valid``, ``s1_table``, ``s1_profile_id[5:0]``
   * - ``hv_capture``
     - ``profile_table``, ``slice_xbar``, ``sideband_buffer``
     - ``s2_valid``, ``s2_flush``, ``s2_table``, ``s2_data[1023:0]``,
       ``s2_meta[31:0]``
   * - ``hv_capture``
     - ``event_counters``
     - ``header_event`` (``s1_valid``)
   * - ``profile_table``
     - ``slice_xbar``, ``sideband_buffer``
     - ``s2_profile[159:0]``, words 0 to 4 of the profile read by the S2
       header
   * - ``slice_xbar``
     - ``sideband_buffer``
     - ``s3_valid``, ``s3_flush``, ``s3_seq[15:0]``, ``s3_data[1023:0]``,
       ``s3_live[15:0]``
   * - ``slice_xbar``
     - ``drain_tag``
     - ``s4_valid``, ``s4_table``, ``s4_meta[31:0]``,
       ``s4_slot_data[511:0]``, ``s4_slot_live[15:0]``,
       ``s4_slot_index[79:0]``
   * - ``sideband_buffer``
     - ``drain_tag``
     - ``s4_drain_valid[15:0]``, ``s4_drain_data[511:0]``,
       ``s4_drain_index[79:0]``, ``s4_drain_parity[15:0]``,
       ``s4_drain_age[127:0]``
   * - ``sideband_buffer``
     - ``event_counters``
     - ``drain_event[15:0]``, ``full_drop_event[15:0]``,
       ``age_drop_event[15:0]``, ``pair_drop_event[15:0]``,
       ``flush_drop_count[127:0]`` (8 bits a bank, 0 to 128), all registered
       at S4
   * - ``cfg_axi``
     - ``cfg_engine``
     - ``req_toggle``, ``req_op[2:0]``, ``req_addr[9:0]`` (word address),
       ``req_wdata[31:0]``, ``req_wstrb[3:0]``, held while a request is open
   * - ``cfg_engine``
     - ``cfg_axi``
     - ``ack_toggle``, ``rsp_rdata[31:0]``, ``rsp_error``, held until the
       next request; ``traffic_en``, ``active_table`` (levels)
   * - ``cfg_engine``
     - ``profile_table``
     - ``engine_ce``, ``engine_we``, ``engine_table``, ``engine_addr[5:0]``,
       ``engine_wdata[159:0]``; back ``engine_rdata[159:0]``
   * - ``cfg_engine``
     - ``event_counters``
     - ``counter_clear[5:0]`` (one-cycle pulses); back ``counters[191:0]``
   * - ``cfg_engine``
     - ``hv_capture``
     - ``traffic_en``, ``active_table``

The request operations are 0 profile read, 1 profile write, 2 CTRL write,
3 swap, 4 clear and 5 counter read. ``cfg_axi`` answers every other access
itself (ID, STATUS, reads of CTRL, SWAP and CLEAR, writes with no effect and
every SLVERR that depends on the address alone).

Configuration path
------------------

Requests cross from ``cfg_clk`` to ``clk`` as a toggle. ``cfg_axi`` sets the
operands, then inverts ``req_toggle``. ``cfg_engine`` acts when
``req_toggle`` differs from its own copy, takes the copy at once, and inverts
``ack_toggle`` when the operation has taken effect, with the response held
beside it. A ``cfg_clk`` register is seen at two ``clk`` edges, and the toggle
makes the engine act on the first of them only, so no request is taken twice
and none is lost, whatever the phase of the two clocks. ``cfg_axi`` gives the
AXI response once ``ack_toggle`` equals ``req_toggle``. The levels
``traffic_en`` and ``active_table`` are read directly, since both clocks are
timed together.

The engine, its toggles and the table select are reset by ``cfg_rst_n`` only,
so a core reset cannot lose an accepted access or leave the AXI channel
waiting. At the end of a configuration reset both toggles are 0 on both sides
before either side leaves reset, which is why the engine's reset is taken from
the configuration side's reset register and released first.

A profile write reads the 256-bit shadow word, merges the enabled bytes,
checks reach and pairs, and writes the word back two cycles after the read.
After a swap the engine waits two cycles before it answers, so the header that
was accepted just before the swap has read the old active macro, which is now
the shadow, before configuration can touch it.

Side-band bank
--------------

Each bank is a queue of at most 128 entries on one ``fakeregfile_128x64``,
with a three-entry prefetch queue of registers in front of it. Entry layout in
the 64-bit word: bits 31:0 data, 36:32 index, 52:37 sequence, 53 parity, the
rest 0.

The age test and the drain decision use only the oldest prefetched entry,
which is a register, against the S3 header's sequence and the live bit of slot
b. A pop shifts the prefetch queue. The macro's read has one cycle of latency.
A read is started when the macro part holds an entry and the prefetch
registers plus the read in flight hold fewer than three entries. A deferred
container goes straight into the prefetch queue, behind any read in flight,
when the macro part is empty and the same room test holds, and into the macro
otherwise. Neither test depends on the pop of the same cycle, so the age test
stays off the macro's enables. The prefetch registers then hold at least two
entries whenever the macro holds one, so the head is never empty while the
bank is not, one pop per cycle is sustained, and a read never meets the write
address. The total count (prefetch queue, the read in flight and the macro)
decides fullness at 128. Every next-state value is formed both with and
without a pop, and the pop is the last select.

A flush travels down the pipeline as a flag in the slot behind the last
accepted header, and empties the bank at that slot's S4 edge, counting the
entries that it removes.

Clocks and resets
-----------------

``clk`` is 1.0 GHz and ``cfg_clk`` 500 MHz, defined on their ports with
aligned waveforms. Every path between them is timed as a synchronous path.
There are no asynchronous clocks and no synchronizers. The integration notes
bound the difference between the two ports' arrivals at 25 ps, and the
constraints add it to the uncertainty of the paths between the clocks.

Each reset is registered at its port (``u_core_reset``, ``u_cfg_reset``) and
again in each unit, so every register sees it two edges after the port.
``rst_n`` and ``cfg_rst_n`` also gate header acceptance directly at S1. The
minimum lengths in the interface specification (4 ``clk`` cycles and 4
``cfg_clk`` cycles) cover those two stages, the clearing of traffic enable
before any header could be accepted again, and the crossing of the core reset
to the configuration side. Only control state is reset; data registers are
not.

Data registers are clock-gated by their stage valid, and head and
configuration registers by their load enables, through ``clock_gate`` with
``scan_en`` on the test enable. A gate in front of a register that is reset
is also enabled while that reset is asserted.

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is 1. There are
32 chains of at most 600 flops, each of one clock.

Slot reach
----------

Slot s selects container (2s + i) mod 32 for i from 0 to R − 1, where R is
``SLOT_REACH``. The multiplexer of slot s has R inputs.

Cell count by slot reach
~~~~~~~~~~~~~~~~~~~~~~~~

To be filled from the first synthesis.

Floorplan
---------

To be filled from the first synthesis.
