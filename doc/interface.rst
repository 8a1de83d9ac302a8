Interface of hv_slicer
======================

``hv_slicer`` takes one header vector per ``clk`` cycle on its west edge and
sends one flit per accepted header vector on its east edge, exactly six cycles
later. A profile, selected by the header's profile ID, says which of the 32
containers are placed into the 16 link slots and which containers are parked
in the side-band buffer. Parked containers are sent later in slots that a
profile leaves free. Software writes profiles and reads event counters over an
AXI4-Lite slave on ``cfg_clk``.

This document is the behavioural specification. It is written so that you can
verify the block from its ports alone. The reference model in ``model/``
follows it, and the plan (``Plan of hv_slicer``) gives the implementation.

Ports
-----

All ports are synchronous to the clock given. ``hv_*``, ``flit_*`` and
``rst_n`` belong to ``clk``; ``s_axi_*`` and ``cfg_rst_n`` belong to
``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, synchronous
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 500 MHz, ``clk`` divided by two outside the block
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - Configuration reset, active low, synchronous
   * - ``hv_valid``
     - in
     - 1
     - clk
     - A header vector is presented. There is no backpressure.
   * - ``hv_data``
     - in
     - 1024
     - clk
     - Container k is ``hv_data[32k+31:32k]``, k = 0 to 31
   * - ``hv_meta``
     - in
     - 32
     - clk
     - Metadata, see `Metadata`_
   * - ``flit_valid``
     - out
     - 1
     - clk
     - A flit is sent
   * - ``flit_data``
     - out
     - 800
     - clk
     - Flit, see `Flit format`_
   * - ``s_axi_*``
     - 
     - 
     - cfg_clk
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no ``*prot``
       signals. See `Configuration port`_.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate. Held low in
       functional mode.
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs, one per chain. Low in the RTL, where no chain
       is stitched.

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

Clocks
------

``cfg_clk`` has half the frequency of ``clk``, and every rising edge of
``cfg_clk`` coincides with a rising edge of ``clk``. Which ``clk`` edges these
are is not known to the block, and its behaviour at the ports does not depend
on it except where this document says that an outcome is decided at an edge
within a window.

Metadata
--------

.. list-table::
   :header-rows: 1

   * - ``hv_meta`` bits
     - Field
   * - 5:0
     - Profile ID (0 to 63)
   * - 6
     - Reserved. Not used by the block, and replaced by the table bit in
       the flit header.
   * - 15:7
     - Free bits, copied to the flit header unchanged
   * - 31:16
     - Packet sequence, modulo 2\ :sup:`16`

Normal operation
----------------

A header vector is *accepted* at a rising edge of ``clk`` when, at that edge,
``hv_valid`` is 1, ``rst_n`` is 1, ``cfg_rst_n`` is 1 and traffic is enabled
(see `CTRL`_). A header vector that is not accepted has no effect and is not
counted.

For every accepted header vector exactly one flit is sent. If the header is
accepted at edge *t*, ``flit_valid`` is 1 after edge *t*\ +5 and before edge
*t*\ +6. Counted in cycles, a header presented in cycle 0 gives its flit in
cycle 6, whatever the profile, the side-band traffic or the configuration
traffic. ``flit_valid`` is 0 in every other cycle. While ``flit_valid`` is 0,
``flit_data`` keeps the value of the last flit (its value after reset, before
the first flit, is not defined).

Each accepted header reads one profile from the *active table*. The table that
a header reads is the one active at the edge at which the header is accepted,
and the flit header tells which table it was.

For the accepted header *H* with profile *P*, the flit is formed as follows.

#. Each slot s (0 to 15) whose live bit in *P* is 1 is a *live slot*. It
   carries container ``P.index[s]`` of *H*.
#. Every container k whose deferral bit in *P* is 1 is *deferred*. It is
   offered to side-band bank k mod 16 (`Side-band banks`_).
#. Each slot s whose live bit is 0 is *free*. It carries the head entry of
   bank s if that bank has one and it is not too old (a *drained* slot), and
   is empty otherwise.

A container may be both live in some slots and deferred. A container index
may appear in several live slots.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - ``flit_data`` bits
     - Field
   * - 32s+31 : 32s (s = 0 to 15)
     - Slot s data: the container for a live slot, the entry's data for a
       drained slot, zero for an empty slot
   * - 512+16s+15 : 512+16s
     - Slot s header
   * - 799:768
     - Flit header

Slot header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Live slot
     - Drained slot
     - Empty slot
   * - 1:0
     - Kind
     - 1
     - 2
     - 0
   * - 6:2
     - Container index
     - ``P.index[s]``
     - Index stored with the entry
     - 0
   * - 7
     - Parity
     - XOR of the 32 data bits
     - Parity stored with the entry
     - 0
   * - 15:8
     - Age in packets
     - 0
     - (sequence of *H* minus sequence stored with the entry) mod 2\ :sup:`16`,
       always below 256
     - 0

Kind 3 is never sent.

Flit header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Profile ID of *H*
   * - 6
     - Table that *H* read (0 or 1)
   * - 15:7
     - ``hv_meta[15:7]`` of *H*
   * - 31:16
     - Packet sequence of *H*

Profiles
--------

There are two tables, 0 and 1, of 64 profiles each. One table is active and
is read by the headers; the other is the *shadow*, which software writes and
reads back. A swap exchanges the two (see `SWAP`_). Neither reset changes the
tables' contents, and their contents after power-up are not defined, so
software writes every profile that it uses before it enables traffic. In a row
none of whose words has been written since power-up, the data and parity of
the containers that it selects or defers are undefined. Kinds, indices, ages
and counts follow the rules of this document.

A profile is five 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - w = 0 to 3
     - 8j+4 : 8j (j = 0 to 3)
     - ``index`` of slot s = 4w+j, a container number 0 to 31
   * -
     - 8j+5
     - ``live`` of slot s = 4w+j
   * -
     - 8j+7 : 8j+6
     - Reserved, written as anything, read as 0
   * - 4
     - k (k = 0 to 31)
     - ``defer`` bit of container k

Slot reach
~~~~~~~~~~

The block is built with a slot reach R, the parameter ``SLOT_REACH`` (16 to
32; the value built is given by `ID`_). Slot s can carry container c only if
(c − 2s) mod 32 is below R. At R = 32 every slot reaches every container. A
profile write that makes a live slot select a container outside its reach is
refused (`Profile writes`_).

For R below 32, a set of live containers cannot be placed when no assignment
of its containers to distinct slots respects the reach. The plan lists these
sets for the value of R that is built.

Side-band banks
---------------

There are 16 banks. Bank b holds entries for containers b and b+16, and is
drained only into slot b. Each bank is a first-in first-out queue of at most
128 entries. An entry holds the container's 32 data bits, its index (0 to 31),
the packet sequence of the header that deferred it, and its parity (XOR of the
32 data bits).

Each accepted header *H* acts on every bank b exactly once, in this order:

#. **Age test and drain.** If the bank is not empty, let *E* be its oldest
   entry and *age* = (sequence of *H* − sequence of *E*) mod 2\ :sup:`16`.
   If *age* is 256 or more, *E* is removed and counted as an age drop, and
   slot b gets no entry from the bank for *H*. Otherwise, if slot b is free
   in *H*'s profile, *E* is removed and sent in slot b of *H*'s flit as a
   drained container with that age, and counted as a drain. Otherwise *E*
   stays. At most one entry leaves a bank per header.
#. **Deferral.** Let d\ :sub:`lo` and d\ :sub:`hi` be the deferral bits of
   containers b and b+16 in *H*'s profile. If both are 1, container b+16 is
   dropped and counted as a pair drop, and container b is deferred. The
   deferred container (if any) is appended to the bank if the bank held fewer
   than 128 entries before this header (step 1 does not make room for the
   same header). Otherwise it is dropped and counted as a full drop.

The drained entry is always one that an earlier header deferred: a container
that *H* defers can be drained by the next accepted header at the earliest.
The configuration path refuses a deferral mask with both bits of a pair set,
so pair drops occur only for a profile word that was never written.

Flush
~~~~~

When traffic enable changes from 1 to 0 (by a write to `CTRL`_ or by
``cfg_rst_n``), every bank is flushed after the last header accepted before
the change has acted on it (including that header's deferral) and before any
header accepted later acts on it. Every entry removed by a flush is counted as
a flush drop. A flush is needed because the packet sequence goes on while no
header is accepted, and after 65,536 packets an old entry would look new.

Event counters
--------------

Six 32-bit counters count events on ``clk``. They wrap at 2\ :sup:`32`.

.. list-table::
   :header-rows: 1

   * - k
     - Register
     - Counts
   * - 0
     - ``HEADER_COUNT``
     - Accepted header vectors
   * - 1
     - ``DRAIN_COUNT``
     - Drained containers sent
   * - 2
     - ``FULL_DROP_COUNT``
     - Deferred containers dropped because their bank was full
   * - 3
     - ``AGE_DROP_COUNT``
     - Bank entries dropped for age
   * - 4
     - ``FLUSH_DROP_COUNT``
     - Bank entries dropped by a flush
   * - 5
     - ``PAIR_DROP_COUNT``
     - Containers b+16 dropped because container b was deferred by the same
       profile

Each event is counted a fixed number of cycles, at most 8, after the edge at
which its header is accepted (or, for a flush, at which traffic enable falls).
A counter read returns the value that the counter holds just before one
``clk`` edge from the edge that accepts the read address to the edge that
raises ``s_axi_rvalid``. A clear of counter k
takes effect at one ``clk`` edge between the acceptance of the write and its
response: the counter is then set to the number of its events at that same
edge, so no event is lost or counted twice.

Configuration port
------------------

The slave serves one access at a time. In its idle state it holds
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` at 1, and every
``s_axi_*`` output comes from a register. A write is performed once both its
address and its data have been accepted, which may happen at the same edge or
in either order. Once a handshake has occurred on any of AW, W or AR, the
slave accepts nothing on AR, and only the missing half of the write on AW or
W, until the access is complete. If a read address and a write address (or
write data) are accepted at the same edge, the write is performed first and
the read after it, and ``s_axi_rvalid`` rises after ``s_axi_bvalid``. A write
is complete when its B handshake has occurred, a read when its R handshake has
occurred. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay 1 until the master
accepts the response. The slave is idle again from the B or R handshake that
completes an access (for a read accepted with a write half, the later of the
two handshakes), so its readies are 1 in the next ``cfg_clk`` cycle unless a
reset holds them at 0. The slave answers an access within four ``cfg_clk``
cycles of the edge that accepts it (its later half, for a write), or, for a
read accepted with a write half, of that write's response.

The slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` at 0
while the configuration reset is in progress, during a core reset as given
under `Core reset (rst_n alone)`_, and for at most four ``cfg_clk`` cycles
after either ends (see `Resets`_). A master may present a request in the first
cycle after a reset ends; it is accepted once the ready rises.

Responses are OKAY (0) or SLVERR (2). The address bits 1:0 are ignored. Bytes
are enabled by ``s_axi_wstrb``. A write with no strobe set changes nothing,
and gets OKAY where the address is mapped and writable (a write to ID or to a
counter gets SLVERR whatever its strobes).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - bits 31:16 0x4856, bits 15:8 0x01, bits 7:0 R (``SLOT_REACH``)
   * - 0x004
     - CTRL
     - RW
     - bit 0 traffic enable, reset 0
   * - 0x008
     - STATUS
     - RO, W1C
     - bit 0 active table (RO), bit 8 core reset seen (write 1 to clear)
   * - 0x00C
     - SWAP
     - WO
     - write 1 to bit 0 to swap the tables
   * - 0x010
     - CLEAR
     - WO
     - write 1 to bit k to clear counter k (k = 0 to 5)
   * - 0x020 + 4k
     - counter k
     - RO
     - see `Event counters`_ (k = 0 to 5, up to 0x034)
   * - 0x800 + 32p + 4w
     - PROFILE p word w
     - RW
     - word w (0 to 4) of profile p (0 to 63) of the shadow table

Every other address, including words 5 to 7 of each profile (0x800 + 32p +
20 to 28), is unmapped: a read returns 0 with SLVERR, and a write changes
nothing and gets SLVERR. A write to ID or to a counter changes nothing and
gets SLVERR. A read of SWAP or CLEAR returns 0 with OKAY. Bits not listed read
as 0 and are ignored on write.

ID
~~

Read only. Software reads R from bits 7:0.

CTRL
~~~~

Bit 0 is traffic enable; it needs ``s_axi_wstrb[0]``. The write response
comes after the new value has taken effect at a ``clk`` edge: headers are
accepted from that edge on, or not accepted from that edge on. A read returns
the value in effect. Traffic enable is cleared by either reset, and after
reset traffic stays disabled until software enables it. A change from 1 to 0
flushes the banks (`Flush`_).

STATUS
~~~~~~

Bit 0 is the active table, 0 after ``cfg_rst_n``. Bit 8 is set by a core reset
that is in progress at a ``clk`` edge three or more edges after the
configuration reset ends, and stays set until software writes 1 to it (with
``s_axi_wstrb[1]``). It tells
software that the core was reset, and with it traffic enable, the counters and
the banks.

SWAP
~~~~

A write with bit 0 = 1 and ``s_axi_wstrb[0]`` set requests a swap. The swap
takes effect at one ``clk`` edge after the write is accepted and before its
response. Headers accepted before that edge read the old active table;
headers accepted at that edge or later read the new one (bit 6 of the flit
header shows which). Every earlier profile write has reached the shadow table
before the swap. Because the slave serves one access at a time, no further
access is accepted until the swap has taken effect, and a second swap request
is a separate swap.

The shadow is not a copy of the active table. To change a profile in use,
software writes it into the shadow, swaps, and writes the same change again
into the new shadow. Before a swap that follows another, software writes
every profile in use into the shadow.

CLEAR
~~~~~

Bit k (k = 0 to 5, with ``s_axi_wstrb[0]``) clears counter k, as described
under `Event counters`_. The response comes after the clear.

Profile writes
~~~~~~~~~~~~~~

A write to PROFILE p word w merges the enabled bytes into the stored word of
profile p in the shadow table and stores the result, unless the write is
refused. A refused write changes nothing and gets SLVERR. A write is refused
when

* w is 0 to 3 and an enabled byte j has its live bit (bit 5) set and an
  index outside the reach of slot 4w+j, or
* w is 4 and the merged mask has bits k and k+16 both set for some k from 0
  to 15.

The response comes after the store. A read of PROFILE p word w returns the
stored word of the shadow table, with the reserved bits as 0.

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write arrive at the same edge
     - The write is performed first, then the read.
   * - Read and write to one profile word
     - They are served one after the other, in the order in which they were
       accepted, so a read after a write returns the written value.
   * - Profile write against a swap
     - The slave serves one access at a time, so a write accepted before the
       swap request reaches the old shadow, and one accepted after the swap's
       response reaches the new shadow.
   * - Counter clear against an increment at the same edge
     - The counter takes the increment after the clear.
   * - Drop and drain on one bank for one header
     - Only one happens: an entry that is too old is dropped and nothing is
       drained.
   * - Deferral into a full bank while its head drains
     - The deferred container is dropped (fullness is judged before the
       header acts).
   * - Both containers of a pair deferred
     - The configuration path refuses such a mask. A stored profile with
       both bits set defers the lower container and pair-drops the other.
   * - Live select outside the slot reach
     - The write is refused with SLVERR. A stored profile holding one (only
       possible in a word that was never written) gives an undefined slot.
   * - Partial write strobes
     - Only the enabled bytes change. A profile deferral mask is checked
       after the merge.
   * - Unmapped address
     - SLVERR; a read returns 0, a write changes nothing.
   * - Header presented while traffic is disabled or a reset is asserted
     - Not accepted, not counted.

Resets
------

Both resets are synchronous and active low, and must be released by the die's
reset controller synchronously to their own clocks. A reset ends at the first
edge of its clock at which it is sampled high. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles (sampled low at 4 consecutive ``clk`` edges)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles

Core reset (``rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let edge r be the first ``clk`` edge at which ``rst_n`` is sampled low.

* No header is accepted at an edge at which ``rst_n`` is low.
* Headers accepted at edge r−4 or earlier give their flits as usual. Headers
  accepted at edges r−3 to r−1 give no flit, and ``flit_valid`` is 0 from
  edge r+2 until the flits of headers accepted after the reset.
* The banks are emptied, the counters are set to 0 and traffic enable is
  cleared, without counting any drop. No event of a header accepted before
  edge r, and no drop of a flush that began before the reset ended, is counted
  after the reset, even where its count would have fallen due after ``rst_n``
  is sampled high again. Each counter then counts only the events of headers
  accepted after the reset and of flushes that begin after it.
* The tables, the active table and the other configuration state are kept.
  An AXI access that was accepted before the reset completes exactly once,
  with its normal outcome, except that a CTRL write that takes effect at an
  edge at which ``rst_n`` is sampled low, or at the first edge at which it is
  sampled high again, cannot enable traffic. The counters are 0 after every
  edge from r+2 through the second edge at which ``rst_n`` is sampled high
  again, and a counter read captured there returns 0. No header is
  accepted from edge r through the second edge at which ``rst_n`` is sampled
  high again.
* STATUS bit 8 is set.
* The configuration slave accepts no new access from the second ``cfg_clk``
  edge after edge r (a ``cfg_clk`` edge at r is not counted) until at most
  four ``cfg_clk`` cycles after the core reset has ended.

Configuration reset (``cfg_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No header is accepted at a ``clk`` edge at which ``cfg_rst_n`` is low.
* Traffic enable is cleared, which flushes the banks (`Flush`_), counted as
  flush drops.
* The active table becomes 0. STATUS bit 8 is cleared. An access in progress
  is abandoned with no response. It takes effect whole, at the latest at the
  second ``clk`` edge after the reset starts, or not at all, and a profile
  write in progress is likewise stored whole or not at all.
* The counters and the pipeline are not reset: headers accepted before the
  reset give their flits as usual.

Both together
~~~~~~~~~~~~~

The outcomes of both lists apply. STATUS bit 8 is set only if the core reset
is still in progress at the third ``clk`` edge after the configuration reset
ends.

Power-up
~~~~~~~~

After power-up both resets must be applied. The tables' contents are
undefined until written.
