PSC interface
=============

The PSC takes partial-sum vectors from eight drain ports, adds vectors that
are bound for the same output row, and accumulates them into four SRAM banks.
Finished rows are read out, and cleared, through the result port. An AXI4-Lite
port on the register clock holds the tag mapping, the enables and the status.
Everything on this page is seen at the pins of ``psc_top``.

Clocks
------

``clk`` is the core clock, 1.485 GHz (673.4 ps). Every port except the
register port is sampled and driven on its rising edge.

``clk_reg`` is the register clock, 742.5 MHz, made inside the block from
``clk_reg_phase``. The SoC drives ``clk_reg_phase`` high during the core cycle
before each rising edge of its own register clock, and low in the other
cycle. The block registers ``clk_reg_phase`` on every rising edge of ``clk``,
and the divider register takes the complement of that copy on the next edge.
While the phase alternates every core cycle this is the phase of the same
edge, so the block's ``clk_reg`` rises on the same core edge as the SoC's
register clock, which is the clock that the AXI master uses. If the phase
stops alternating, ``clk_reg`` stops one edge after it. The SoC may stop its
register clock only after an edge that leaves no AXI4-Lite valid and no
``bvalid`` or ``rvalid`` high. The divider has no
reset and runs through both resets. With ``test_mode`` high the register domain is
clocked by ``clk``.

In this document an edge is a rising edge of ``clk``, and a register edge is
an edge on which ``clk_reg`` rises.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``clk_reg_phase``
     - in
     - next state of the register clock, sampled on ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - register reset, active low, synchronous to ``clk_reg``
   * - ``drain<p>_valid`` (p = 0 to 7)
     - in
     - port p offers a vector
   * - ``drain<p>_tag[13:0]``
     - in
     - output tag of the vector
   * - ``drain<p>_data[511:0]``
     - in
     - 16 lanes of INT32, lane l at ``[32*l +: 32]``
   * - ``drain<p>_ready``
     - out
     - port p accepts a vector on the next edge
   * - ``res_req``
     - in
     - result read request
   * - ``res_addr[8:0]``
     - in
     - ``{bank[1:0], row[6:0]}`` of the row to read
   * - ``res_ready``
     - out
     - a result read is accepted on the next edge
   * - ``res_valid``
     - out
     - ``res_data`` holds a result
   * - ``res_data[511:0]``
     - out
     - the row read, lane l at ``[32*l +: 32]``
   * - ``s_axi_*``
     - in/out
     - AXI4-Lite slave: AW, W, B, AR and R channels, 12-bit address, 32-bit
       data, ``wstrb``, no ``prot``
   * - ``test_mode``
     - in
     - test clocking; low in functional use
   * - ``scan_en``
     - in
     - scan shift enable; low in functional use
   * - ``scan_in[99:0]``, ``scan_out[99:0]``
     - in/out
     - one pair for each scan chain

Every output is driven by a register, except the ready outputs and
``s_axi_bvalid`` and ``s_axi_rvalid``, which are the AND of a register and a
registered copy of the reset of the logic behind the port.

Drain ports
-----------

A transfer takes place on an edge at which ``drain<p>_valid`` and
``drain<p>_ready`` are both high. The tag and data are sampled on that edge.
The block puts no rule on ``valid`` while ``ready`` is low, and the sender may
change the tag or the data while it waits.

Each vector is bound at acceptance for one row of one bank, its destination:

* bank = ``BANK_MAP`` field ``tag[1:0]``
* row = (``tag[8:2]`` + ``BANK_BASE<bank>``) modulo 128

``tag[13:9]`` takes no part. Tags that differ only in those bits therefore
share a row, and their vectors are added together. With ``BANK_MAP`` set to a
permutation, the 512 tags of each aligned window map one to one onto the 512
rows, and consecutive tags fall into different banks.

Every lane of the row is increased by the same lane of the vector, modulo
2\ :sup:`32`. Addition is exact and wraps, so the final contents do not
depend on the order in which vectors are merged or written. Vectors accepted on
one edge with equal destinations, on one port or on several, are all added.

``drain<p>_ready`` is high only while all of these hold: the core is out of
reset, ``CTRL.ENABLE`` and ``PORT_ENABLE[p]`` are set, no clear is pending or
running, and the collision buffer that the port feeds has room. Buffer room is
judged from registered counts, so ready can fall one cycle before a buffer is
full and rise one cycle after an entry leaves.

Rates
~~~~~

The tree pairs ports (0, 1), (2, 3), (4, 5) and (6, 7) at the leaves, and
ports 0 to 3 and 4 to 7 at the middle nodes. Each middle node, and the root,
forwards at most two distinct destinations a cycle, and the root's two must be
in different banks. A cycle in which a middle node or the root has more than
that is a collision: the surplus waits in the node's buffers.

* While no middle node and not the root sees more than two distinct
  destinations in a cycle, and the root's two lie in different banks, all
  eight ports are ready every cycle (8,000 vectors per 1,000 cycles).
* When every vector has its own destination, the root sends two vectors a
  cycle while the heads of its four buffers hold two banks. The block
  accepts two vectors a cycle when ports 0 to 3 send to banks that ports 4
  to 7 do not use, and when both middle nodes get the four banks in the same
  order by port, as in the sustained workload. With banks shared by both
  middle nodes in other ways it accepts fewer: 1.98 to 2.00 a cycle with the
  four banks in other orders, about 1.97 with a random bank for every
  vector, and down to 1.85 with the same two banks on both middle nodes.
* Service is fair. When many ports wait, a port that holds ``valid`` is
  accepted within 64 edges whatever the other ports send. With every port
  sending distinct rows of one bank, each port gets an eighth of the
  vectors, within 2%, one vector a cycle in all.
* The buffer depth (10 entries for each of the twelve buffer positions) sets
  how long a burst of distinct destinations is absorbed before ready falls,
  not either rate. From an empty block all eight readies stay high for the
  first 16 edges of all-distinct traffic.

Result port
-----------

A result read is accepted on an edge e at which ``res_req`` and ``res_ready``
are both high. ``res_addr`` is sampled on that edge. The row is returned on
``res_data`` with ``res_valid`` high for exactly one cycle, six cycles later:
both are set by edge e+6 and ``res_valid`` is cleared by edge e+7. Reads are
returned in order. ``res_data`` is zero whenever ``res_valid`` is low.

Each read returns the row and then clears it to zero. The read is ordered
after every drain accepted on or before edge e-3 and before every drain
accepted on or after edge e-2. Its data therefore holds exactly the vectors of
the first group, and the vectors of the second group accumulate from zero.

``res_ready`` is high only while the core has been out of reset for two
cycles, no clear is pending or running, and every vector accepted on or before
edge e-3 has passed the tree's root. It reacts to drains two edges late, so a
read accepted on edge a+1 or a+2 after a drain on edge a is still ordered
before that drain. When no collision occurs, ``res_ready`` is high again on
edge a+7 at the latest, where a is the edge of the last drain. The sequencer
reads at a fixed offset of 14 edges after its last drain, so its read is
accepted at once and holds every drain.

Two reads of one row accepted within three edges of each other both complete:
the first returns the row and the second returns zero, since the first one has
cleared it.

Clear
-----

SRAM contents are unknown after power-up, so software writes
``CLEAR.START`` before the first drain. The block then:

1. lowers every drain ready from the second edge after the register edge of
   the write, and ``res_ready`` from the third,
2. waits until every vector and result read already accepted has completed,
3. writes zero to all 128 rows of every bank (128 cycles, banks in parallel),
4. clears ``CLEAR.BUSY``, after which the drain readies rise again, and
   ``res_ready`` one edge after them.

On a block that is idle when the write arrives at register edge W,
``CLEAR.BUSY`` falls no later than 140 edges after W, and the first drain
transfer can take place on edge W+140 and the first result read on edge
W+141 at the latest.

``CLEAR.BUSY`` reads 1 from the write until the last row is written and the
core has reported completion, at most one register cycle later. A write of
``CLEAR.START`` while busy has no further effect. Vectors accepted before the
readies fell are added before the rows are cleared, so every row reads zero
after the clear.

Registers
---------

Addresses are byte addresses on the 12-bit AXI address; bits [1:0] are
ignored. Every write honours ``wstrb``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5053_4303
     - identification word; bits [7:0] give the revision (see
       `Revisions`_)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``ENABLE``, the block enable
   * - 0x008
     - ``PORT_ENABLE``
     - RW
     - 0x0000_0000
     - bits [7:0], one enable per drain port
   * - 0x00C
     - ``BANK_MAP``
     - RW
     - 0x0000_00E4
     - bits [2t+1:2t] give the bank of ``tag[1:0]`` = t
   * - 0x010 to 0x01C
     - ``BANK_BASE0`` to ``BANK_BASE3``
     - RW
     - 0x0000_0000
     - bits [6:0], the row offset of the bank
   * - 0x020
     - ``CLEAR``
     - RW
     - 0x0000_0000
     - write bit 0 ``START`` = 1 to request a clear; reads bit 0 ``BUSY``
   * - 0x030
     - ``ACCEPT_COUNT``
     - RO
     - 0
     - drain transfers on all ports, modulo 2\ :sup:`32`
   * - 0x034
     - ``READ_COUNT``
     - RO
     - 0
     - result reads accepted, modulo 2\ :sup:`32`
   * - 0x038
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles in which some enabled drain port had ``valid`` high and
       ``ready`` low, leaving out those in which a clear held the readies low,
       modulo 2\ :sup:`32` (see `Revisions`_)

Unused bits read as zero and ignore writes. A read or write of any other
address gets an ``SLVERR`` response and has no effect; such a read returns
zero. A write to a read-only register also gets ``SLVERR`` and has no effect.
Other accesses get ``OKAY``.

The three counters live in the core domain and are cleared by a core reset
alone. A read returns the count as it stood at most two edges before the read
data is returned, so a read taken while the block is idle is exact.

Revisions
~~~~~~~~~

Release 1.2 changed two registers in metal and vias alone, on the base layers
of release 1.1. Release 1.3 has a new top layout, whose base layers hold
release 1.2's changes and two mends of the reset behaviour at the ports.
Software tells the revisions apart by ``ID[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - releases 1.0 and 1.1
     - release 1.2
     - release 1.3
   * - ``ID``
     - 0x5053_4301
     - 0x5053_4302
     - 0x5053_4303
   * - ``STALL_COUNT``
     - counts every stalled edge
     - counts a stalled edge only if no clear held the readies low at it
     - as release 1.2
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` at a register reset
     - still high on the register edge after the one at which ``cfg_rst_n``
       is first seen low
     - as releases 1.0 and 1.1
     - low from that edge, as in `Resets`_
   * - ``res_ready`` at a core reset
     - still high on the edge after the one at which ``rst_n`` is first seen
       low, where a read is accepted and then lost
     - as releases 1.0 and 1.1
     - low from that edge, as in `Resets`_

A stalled edge is an edge at which ``CTRL.ENABLE`` is set and some port p with
``PORT_ENABLE[p]`` set has ``drain<p>_valid`` high and ``drain<p>_ready`` low.
Each adds one to ``STALL_COUNT``. The block holds the readies low for a clear
while the clear is pending or running, that is while ``CLEAR.BUSY`` is high.
It rises just after the register edge W that takes the ``CLEAR.START`` write
and falls just after the register edge F that ends the clear. The drain
readies are registered from that level, so they are low at edges W+2 to
F+1. From release 1.2 a stalled edge e is counted only if ``CLEAR.BUSY``
was low at edge e-1, which leaves out exactly the edges W+2 to F+1. Stalled
edges before W+2 and after F+1 are counted as in releases 1.0 and 1.1. The change adds no delay
to the count, so reads still return it as it stood at most two edges earlier.

Register changes and vectors in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``BANK_MAP`` or a ``BANK_BASE`` register, and a register reset,
takes effect at a register edge W. For a write, W is the register edge of
its handshake. For a register reset, W is the register edge after the one at
which ``cfg_rst_n`` is first seen low. Vectors accepted on edge W+1 or earlier use
the old values, and vectors accepted on edge W+2 or later use the new ones. A
vector keeps the destination that it was given, so a later write or reset
never moves it. These writes are allowed while the block is enabled.

A write that clears ``CTRL.ENABLE`` or a bit of ``PORT_ENABLE`` at register
edge W lowers the ready from edge W+1, so that the last transfer can take place
at edge W+1. Setting an enable raises the ready from edge W+1 at the earliest.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave accepts a write when ``awvalid`` and ``wvalid`` are both high and
no write response is waiting. The readies come from registers that are loaded
from the valids. When register edge V sees ``awvalid`` and ``wvalid`` high,
``bvalid`` low and ``awready`` low, ``awready`` and ``wready`` rise together
after edge V, the write takes place on register edge V+1, and both readies
fall after it. A write is therefore accepted on the second register edge with
its valids high, at the earliest. ``bvalid`` and ``bresp`` are set on the
handshake edge and held until ``bready``.

Reads work the same way. When register edge V sees ``arvalid`` high and
``rvalid`` and ``arready`` low, ``arready`` rises after edge V, the read takes
place on register edge V+1, and ``rvalid``, ``rdata`` and ``rresp`` are set on
that edge and held until ``rready``. A read and a write of the same register
accepted on one register edge return the value from before the write.

These edges are read from the register block's RTL. A checker bound into
the testbench (``tb/psc_axil_check.sv``, ``make axi-check``) holds the pins
of ``psc_top`` to them in every run of the bench, and fails on register
blocks whose readies rise one edge early.

Resets
------

Both resets are synchronous and active low. Each reset input is registered
before use, so the block sees a reset one edge after the pin. A transfer on the
edge at which a reset pin is first seen low is taken while the logic behind the
port is still running, and is then discarded with everything else in flight.
From the next edge on no port of that domain accepts a transfer until the
reset ends. Either reset may be as short as one cycle of its own clock.

In the table, ``rst_n`` is first seen low at edge r and ``cfg_rst_n`` at
register edge R. Core edges after a register reset are counted from R.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` alone (core)
     - ``cfg_rst_n`` alone (register)
   * - buffers, tree, bank pipelines
     - emptied; rows that a drain or result read accepted on edge r-14 or
       later was bound for, and rows of drains that still waited in a
       collision buffer on edge r-14, are left unspecified; all others keep
       their sums
     - run on; vectors in flight finish with the destination that they carry
   * - drain ports
     - ready low from edge r+1
     - ready low from edge R+4, since the enables reset, so the last
       transfer, with the old map and bases, can take place on edge R+3
   * - result port
     - ``res_ready`` low from edge r+1. Reads accepted on edge r-5 or
       earlier are returned, and reads accepted on edges r-4 to r are
       discarded and return no data
     - runs on
   * - registers
     - kept
     - reset values; an AXI transfer on register edge R is discarded, and
       ``bvalid`` and ``rvalid``, like the AXI readies, are low at register
       edge R+1 and later, so no response of a discarded transfer is seen
   * - counters
     - cleared
     - kept
   * - clear
     - a pending or running clear starts again from row 0 after the reset
     - a running clear finishes, and ``CLEAR.BUSY`` reads 1 until it ends; a
       clear not yet started is dropped
   * - register clock
     - runs
     - runs

The result port closes on the same edge as the drain ports, because
``res_ready`` takes its own copy of the reset pin's register at the east
edge. The port's other registers sit a cycle's wire away from the core's
reset register and reset one edge later, so at the end of a reset
``res_ready`` rises one edge after the drain readies.

After ``rst_n`` is first seen high at edge k, the first drain transfer can
take place on edge k+2 and the first result read on edge k+3, each subject
to its other conditions.
After ``cfg_rst_n`` is first seen high at register edge k, the AXI readies
can rise after edge k+1, so the first AXI transfer takes place on register
edge k+2 at the earliest. A core reset does not stop the AXI port, and a
register reset does not stop the drain or result ports beyond the enables
that it clears.

Test mode
---------

With ``test_mode`` high the register clock is ``clk``. With ``scan_en`` high
every scan chain shifts by one bit on each edge, from ``scan_in[c]`` to
``scan_out[c]``. A chain holds at most 1,200 flops and lies inside one
partition: chains 0 to 95 are six for each tile, tile t holding chains 6t to
6t+5, and chains 96 to 99 are the top's own. A flop of a chain can appear on
``scan_out`` inverted. Functional operation needs both ``test_mode`` and
``scan_en`` low.
