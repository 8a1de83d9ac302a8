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
   * - ``profile_table``
     - ``slice_xbar``
     - ``s2_used[31:0]``, the used-container mask of that profile (`Held
       containers`_)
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

Held containers
---------------

Release 1.2 lowers the power outside the macros without any change at the
ports. In the workload about 19.6 of the 32 containers of a header vector are
neither selected by a live slot nor deferred (run r26), yet in release 1.1
every container loaded the S3 container register and toggled the container
bus, its repeaters and the slot multiplexers behind it.

- **Used mask.** Container c of a profile is *used* when a live slot of the
  profile selects it (``live`` set and ``index`` = c) or the profile defers it
  (``defer`` bit c). ``profile_table`` forms the 32-bit mask from the
  registered write data (``engine_wdata``) whenever the engine writes a row,
  and writes it into bits 191:160 of the 256-bit macro word, with zeros in
  bits 255:192. Bits 159:0 are the five profile words as before, and
  ``engine_rdata`` and readback return bits 159:0 only, so software never sees
  the mask. The S2 header read returns the mask with the profile, as
  ``s2_used``, from the same table as ``s2_profile``; nothing is decoded on the
  S2 read path or on the engine's read-merge path, which starts from the same
  read data.
- **S3 hold.** The 32 bits of container c in the S3 container register load
  at an edge only when ``s2_valid`` and ``s2_used[c]`` are both 1; otherwise
  they keep their value. Each container has four clock gates, one for each
  group of eight bit bands (bits 8g+7 to 8g of the container, g = 0 to 3), so
  each gate's eight registers stay in their bands. The S3 station (fields and
  table bit) still loads on ``s2_valid`` alone.
- **S4 slot data.** In each slot multiplexer, the S4 slot data and index load
  only when the slot is live at S3 (``s3_valid`` and ``s3_live``); the live bit
  itself loads on ``s3_valid`` as before.
- **Why nothing changes at the ports.** A held container is read by nothing:
  the merge sends a slot's S4 data and index only when the slot is live (an
  empty slot carries zeros, a drained slot the bank's entry), a live slot's
  parity is formed from its S4 data, only deferred containers are written into
  the banks, and resets, flush and traffic disable use no S3 data. A row that
  was never written holds an undefined mask, as its profile words are
  undefined; software writes every profile in use before it enables traffic.
  In ``shift`` mode every gate is open.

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

Data registers are clock-gated by their stage valid, except the S1 registers,
which are gated by ``hv_valid``, and the S3 container register, which is gated
by ``s2_valid`` and the used mask (`Held containers`_). Head and configuration
registers are gated by their load enables. Every gate is a ``clock_gate`` with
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

The first synthesis ran at R = 32 and at two smaller reaches, at the slow
corner with LVT cells (run r01).

.. list-table::
   :header-rows: 1

   * - R
     - Cells
     - Flops
     - Cell area (um2)
   * - 32
     - 36,011
     - 10,126
     - 5,681.5
   * - 24
     - 33,454
     - 10,126
     - 5,398.2
   * - 16
     - 33,065
     - 10,126
     - 5,201.7

Every reach stays below the first estimate of 50,000 cells before layout
buffers, and R = 32 comes nearest, so the block is built with R = 32. The
planned size was then corrected to the count of this synthesis, about 36,000
cells, and the design was neither padded nor cut to meet the first estimate.
The specification's planned cell count (72,000, twice that synthesis count)
bounds the synthesized netlist at 1.5 times its value. Every slot then
reaches every container, and no live set is refused for reach: any set of up
to 16 live containers can be placed. The profile compiler needs no table of
unplaceable sets at this reach. (At R = 16 the sixteen sets of 16 consecutive
containers from an even index could not be placed.)

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:1 rectangle sized at 46% starting utilization, counting the
standard cells of the synthesis at the chosen R with every flop taken as its
scan twin (6,419.7 um2) and the 18 macros from their LEF (7,606.5 um2). The
core is inset 2.16 um on every side and its height is a multiple of eight
rows (2.16 um), so macros flush with the core's top keep their M4 pins on the
tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 311.148 x 103.680 um
   * - Core
     - 306.828 x 99.360 um, 30,486 um2
   * - Starting utilization
     - 46.01%
   * - Aspect ratio
     - 3.001

The layout scripts computed the outline from the netlist until RTL freeze,
when it was fixed in the layout settings (see `RTL freeze`_).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West column
     - 0 to 14
     - S1 at the west pins and the S2 station
   * - Profile macros
     - 14 to 90, south edge
     - The ``fakeram7_64x256`` pair, the west one mirrored (MY) so that both
       pin edges face the channel between them, bottom edges flush with the
       core
   * - Container bus register
     - 90 to 106, above the macros
     - The S3 container bus register and the inverters that drive the bus,
       held by a fence at the west end of the slot columns
   * - Slot columns
     - 92 to 296
     - 16 columns about 12.8 um wide, slot b in column b from west to east;
       each slot multiplexer is held in a 3.5 um strip of its column and
       each bank's logic in a 5.5 um strip over its pin channel
   * - Side-band banks
     - 92 to 296, south edge
     - 8 facing pairs, bank 2i mirrored (pins east) and bank 2i+1 not (pins
       west), a 9 um channel between a pair, bottom edges flush with the core,
       each pair under slot columns 2i and 2i+1
   * - East column
     - 296 to 311
     - S6 and the east pins

Both macro rows stand on the south edge (run r03). With the profile pair on
the north edge, as first planned, the header bus had only M6 over the macros
and then met the bank row's M1 to M4 blockage in a 19 um gap at x 90 um, where
global routing overflowed by about 1,000 tracks. With both rows on the south
edge the bit bands run above both rows for the whole width.

The fences in this placer keep every other cell out, so they are narrow
strips: a fence of whole columns pushed the rest of the logic into a fifth of
the core. The gaps between strips take the merge logic and the repeaters.
Macros keep R0 or MY, so their M4 pins stay on the grid, and have a 1.08 um
halo. The channels in front of pin edges carry soft placement blockages, kept
for the hold buffers of the macro inputs.

Pins
~~~~

Pin order follows the bits. On the west edge the 32 bits numbered j
(``hv_data[32k+j]``, k = 0 to 31) stand together as band j, band j above band
j−1, in the 52.5 um above the taller macro row (y 49 to 101.5 um, about 1.64
um a band); ``hv_meta`` and ``hv_valid`` stand just below the bands, next to
the profile macros. On the east edge the 16 bits numbered j of the slots
(``flit_data[32s+j]``) stand in band j, at the height of west band j. The slot
headers, the flit header and ``flit_valid`` stand below the bands on the east
edge, so their wires keep out of the band rows. West and east pins are on M4
and M6. The AXI pins, ``cfg_clk`` and ``cfg_rst_n`` are in the middle of the
north edge; ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` in
the middle of the south edge, on M3 and M5.

With this order the 32 inputs of every slot multiplexer for bit j come from
one band, and the long wiring is the container bus along the bands, the
profile selects and the side-band data.

Layers
~~~~~~

Signals use M1 to M7. The container bus and the slot outputs run east-west on
M4 and M6, north-south wiring on M3 and M5. Every third M7 track, counted
from the die's west edge, is left empty for the die's own crossing buses,
marked by a full-height routing blockage on each. M8 and M9 carry power only.

Above the taller macro row there are 52.5 um of core height: 1,094 M4 tracks
and 820 M6 tracks (pitches 48 and 64 nm), and above the bank row alone 65.8
um. The horizontal demand peaks at the east end of the slot columns, where the
container bus (1,024 wires) and the slot outputs of the columns to the west
(512 data wires and about 100 for live bits and indices) meet: about 1,640
long wires. The crossbar's long nets are buses, so they are counted directly;
the review of Rent's rule and net-length distribution models (Section IV)
served only for the rest of the logic, whose nets are short next to these.
Global routing reserves 25% of M1 to M3 and 10% of M4 to M7, since M4 and M6
carry straight bus wires in the slot region.

Power grid
~~~~~~~~~~

M1 and M2 follow-pin rails are tied to an M8 (horizontal) and M9 (vertical)
mesh through M5 straps 5.38 um apart, phased so that no via pad lands on a
reserved M7 track. Each macro has its own M5 straps, 0.216 um wide and
0.768 um apart. Every stack from M5 up to M8 has two rows of cuts, so that
its M6 pad stays under the largest M6 width that the rules allow (0.64 um)
and blocks few M6 tracks under the M8 straps. The mesh is fed through
points on the M9 straps every 30 um in x and in y for each rail, which the
integration notes state and sign-off's drop analysis uses.

Clock trees
~~~~~~~~~~~

``clk`` enters at the middle of the south edge and ``cfg_clk`` at the north
edge beside the AXI pins. The register tree of ``clk`` is built with LVT
buffers and a skew bound of 30 ps, its wires modelled on M5. The 34 clock pins
of the 18 macros have a tree of their own from a buffer on the ``clk`` port,
with a chain in front of it that sets their mean arrival ahead of the
registers', to cover the macros' 50 ps input hold without costing their read
paths. A second chain delays ``cfg_clk`` to the arrival of the ``clk``
registers it exchanges data with. Both chains are set on estimated wires after
the tree and again on extracted wires after routing. In the 1.2 GHz grade the
mean alone left single ``cfg_clk`` registers up to 20 ps from their own
partners at SS, so there the chain is of SLVT buffers (design review R41). The
1.0 GHz grade keeps a chain of LVT buffers. In both grades every ``cfg_clk``
register gets a delay cell of its own, chosen to place it near its partners'
mean arrival at both corners.

.. list-table::
   :header-rows: 1

   * - Clock pins (run r03)
     - Slow min/mean/max (ps)
     - Fast min/mean/max (ps)
   * - ``clk`` registers
     - 250.9 / 263.5 / 282.2
     - 122.0 / 132.2 / 146.4
   * - ``clk`` macros
     - 204.3 / 206.6 / 213.4
     - 104.3 / 106.5 / 110.6
   * - ``clk`` registers that cross to ``cfg_clk``
     - 253.6 / 264.4 / 273.2
     - 125.3 / 133.4 / 137.3
   * - ``cfg_clk`` registers that cross to ``clk``
     - 261.6 / 263.5 / 266.7
     - 132.4 / 134.4 / 135.9

Budgets
-------

Planning figures at the slow corner (LVT) from the kit's Liberty and the
platform's wire RC. A flop's clock-to-output is about 60 ps and its setup
about 40 ps. The period of 1,000 ps less 30 ps of uncertainty and the 5%
derate leaves about 920 ps for each stage.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate (ps)
   * - S2 to S3: macro clock-to-output 218 plus 10%, 240 um of repeated
       wire, setup
     - 370
   * - S3 to S4 in the farthest column: clock-to-output, about 205 um of
       bus with 16 taps, select fanout to 32 bands, 32:1 multiplexer, setup
     - 525
   * - S3 to bank write: clock-to-output, gather over 100 um, pair select,
       parity, macro setup 50 plus 10%
     - 345
   * - West input: 450 outside, input buffer and flop setup inside
     - 530
   * - East output: flop and output buffer, 400 outside
     - 500
   * - Crossing between ``clk`` and ``cfg_clk``: 1,000 ps less 55 ps of
       uncertainty (25 ps of port arrival difference added)
     - 945 available

The first placement (run r02) met these with +34 ps; its worst paths are
logic-bound (the counters' 32-bit increment and the bank occupancy count), not
the long buses.

RTL freeze
----------

The RTL was frozen at commit 7310cc0.
The first full pass (runs r03 to r06) called for no RTL change: its misses
were all in the layout (the drop at the bank macros, the GDS merge, one port
buffer and the M6 pads of the macro grids' via stacks) and were mended there,
and the one logic-bound path, the 32-bit ripple increment of the
event counters, meets timing after repair. The outline was fixed from the
synthesis at R = 32 at 311.148 x 103.680 um, 46.01% starting utilization
(6,419.7 um2 of cells with scan flops and 7,606.5 um2 of macros over a core
of 30,486 um2). From here on, an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded with it. Two changes have
been made since the freeze:

* Commit 435f91b loads the S1 registers on ``hv_valid`` alone. In the 1.2 GHz
  grade the enable of the S1 clock gate missed setup by 39 ps at SS from
  ``cfg_rst_n`` (design review R33). The resets and traffic enable still
  decide ``s1_valid``, which every reader of the S1 registers waits for, so
  nothing changes at the ports.
* Commit 3cc4003 holds the S3 containers that no live slot selects and no
  profile defers, and loads the S4 slot data only for live slots. It lowers
  the power outside the macros for release 1.2 (`Held containers`_).
