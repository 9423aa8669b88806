PSC design plan
===============

The partial-sum collector (PSC) sits between the NPU's PE array and its
requantizer. Eight drain ports each deliver one 16-lane INT32 partial-sum
vector a cycle with a 14-bit output tag. Vectors bound for the same output row
are added in a 4-2-1 tree, and each tree result is accumulated into one row of
four SRAM banks. The block runs at 1.485 GHz in ASAP7 and is built in two
levels: ``psc_tile``, one 32-bit lane of the whole datapath, hardened once and
placed 16 times, and ``psc_top``, which holds the control spine, the 32 SRAMs,
the register block and the port logic. What is seen at the pins is specified
in the interface document (PSC interface); this page covers how it is built.

The datapath lives in the tiles and every decision lives in the spine. A tile
has no reset and no state that it decides itself: it follows a control word
that the spine broadcasts to all 16 tiles each cycle. The spine works on
destinations ``{bank, row}`` alone and runs two cycles ahead of the data.

Pipeline
--------

Stages are counted in edges from the accepting edge a. A value "at a+n" is the
content of a register loaded on edge a+n.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - spine
     - tile
   * - a
     - port registers: valid, tag
     - drain lane registers ``d0`` (loaded every edge)
   * - a+1
     - destination lookup, leaf decisions; leaf selects registered
     - ``d1 <= d0``
   * - a+2
     - middle decisions; middle controls registered
     - ``d2 <= d1``; leaf selects registered at the tile
   * - a+3
     - middle results' destinations
     - leaf add into four two-vector links; middle controls registered
   * - a+4
     - root decisions; root controls registered
     - middle slot writes and operand registers
   * - a+5
     - bank issue registers (read address, kind)
     - middle add: two outputs per middle node; root controls registered
   * - a+6
     - SRAM read address channel register; L8 bank controls registered
     - root slot writes and operand registers
   * - a+7
     - SRAM read edge; L9 bank controls registered
     - root add: two outputs; L8 controls registered
   * - a+8
     - L10 bank controls registered; SRAM write address channel register
     - bank lane and operand registers; L9 controls registered
   * - a+9
     - SRAM write address and enable at the pins
     - ``sum`` register; L10 controls registered
   * - a+10
     - SRAM write edge
     - history register ``hist <= sum``

A vector is written to its bank on edge a+10, 11 cycles counting the accepting
one, against the 14 that the sequencer allows. The three spare cycles are kept
for a second broadcast stage should the broadcast not meet timing. Each middle
and root stage is split into a select stage and an add stage, because a head
multiplexer, a 4:2 compressor and a 32-bit adder in one cycle need about 13
logic levels, which miss 673.4 ps at SS even in LVT.

Tile
----

Every control input of the tile is registered on arrival, with no logic in
front of the register, and the registered control acts on the next edge. A
control present at the tile's pins in the cycle before edge c therefore
steers the registers loaded on edge c+1. The spine drives each control from a
register, so the broadcast path is one register to one register across the
channel.

Leaves
~~~~~~

The lane registers ``d0`` to ``d2`` are a plain three-edge delay, loaded every
edge. Leaf i forms a link of two vectors from ports 2i and 2i+1::

  link[i].v0 = leaf_merge[i] ? d2[2i] + d2[2i+1] : d2[2i]
  link[i].v1 = d2[2i+1]

The link registers are loaded every edge. A leaf never holds.

Middle nodes and root
~~~~~~~~~~~~~~~~~~~~~

Middle node m has four input positions: p = 0 and 1 are ``v0`` and ``v1`` of
link 2m, p = 2 and 3 are ``v0`` and ``v1`` of link 2m+1. The root's positions
0 and 1 are outputs 0 and 1 of middle node 0, and 2 and 3 those of middle
node 1. Each position has a slot of ``BUFFER_DEPTH`` entries of 32 bits, and
each entry is loaded through its own clock gate. One node's control word
holds, for each position p:

* ``slot_write[p]`` and ``write_ptr[p]``: the incoming vector of position p is
  written into entry ``write_ptr[p]`` of slot p;
* ``read_ptr[p]``: the entry that is the slot's head;
* ``bypass[p]``: operand p takes the incoming vector instead of the head;

and for each output k (0 and 1) the mask ``sum_mask[4k+p]``, set when operand
p adds into output k.

On the edge after the controls are registered, the slot entries are written
and the four operand registers are loaded (``bypass ? incoming : head``). The
masks are registered once more beside the operands, and on the following edge
each output register takes the sum of its masked operands, a 4-input adder per
output. The spine guarantees that no two outputs share an operand, that a slot
is never written while full, and that the head it names holds a vector.

Incoming vectors are those in the link registers for the middle nodes, and in
the middle output registers for the root. Field layouts of the control ports
are given in ``psc_pkg``; middle node m takes the m-th field of each ``mid_*``
port.

Bank pipelines
~~~~~~~~~~~~~~

Each tile has one pipeline per bank b, clocked through its own gates. Its
registers and controls are:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - register
     - loads when
     - next value
   * - ``lane[b]``
     - ``bank_load[b]``
     - root output ``bank_steer[b] ? 1 : 0``
   * - ``operand[b]``
     - ``bank_load[b]``
     - ``bank_forward_sum[b] ? sum[b] : bank_forward_hist[b] ? hist[b] :
       sram_rdata[b]``
   * - ``sum[b]``
     - ``bank_add[b]``
     - ``bank_zero[b] ? 0 : lane[b] + (bank_chain[b] ? sum[b] : operand[b])``
   * - ``hist[b]``
     - ``bank_retire[b]``
     - ``sum[b]``

``sram_wdata[b]`` is ``sum[b]``. The SRAM returns its read data in the cycle
after the read edge, and the operand register takes it on the next edge.

Hazard forwarding
~~~~~~~~~~~~~~~~~

An update reads its row on edge a+7 and writes it on edge a+10. It misses the
writes of the updates of the same bank one, two and three cycles ahead: those
write on edges a+7 to a+9, and a read on the edge of a write returns the old
data. The spine compares rows and forwards:

* the update one cycle ahead is in ``sum`` when this one adds, so the adder
  takes ``sum`` (``bank_chain``);
* the update two cycles ahead is in ``sum`` when this one loads its operand
  (``bank_forward_sum``);
* the update three cycles ahead has been retired to ``hist`` by then
  (``bank_forward_hist``).

In terms of issue edges, for an update issued on edge i: ``bank_chain``
compares with the update issued on i-1, ``bank_forward_sum`` with i-2 and
``bank_forward_hist`` with i-3, each only when that update was valid and in
the same bank.

The newest match wins. The loop ``sum -> multiplexer -> adder -> sum`` stays
one cycle inside the tile. Result reads and the clear pass through the same
pipeline as updates with ``bank_zero`` set, so they write zero and are
forwarded like any other update.

Spine
-----

Middle and root decisions
~~~~~~~~~~~~~~~~~~~~~~~~~

Past the leaves the tree works on destinations. In each cycle a node looks at
one candidate per position: the head of the slot, or the incoming vector when
the slot is empty. It picks at most two distinct destinations by rotating
priority: the first valid candidate counting from the node's pointer gives
the first destination, and the next candidate with another destination gives
the second. After each send the pointer moves to the position after the first
one served, so a waiting head is served within four sends. (A pointer that
stepped every cycle, as first built, fell into step with the ready logic and
starved half the ports of a busy bank.) The root also requires the second
to be in another bank. Every candidate with a picked destination is added into
that output. Heads that are taken leave their slot. An incoming vector that is
not taken, or whose slot is not empty, is written at the slot's tail.

Merging on the destination is exact by construction, because two vectors for
one row end in that row whether or not they are merged.

Credits
~~~~~~~

Middle node m output k feeds root position 2m+k. The spine keeps a credit
count for each root slot, starting at ``BUFFER_DEPTH``. A middle node uses an
output only while its credit is above zero; sending takes one credit, and the
credit returns when the vector leaves the root, from its slot or by bypass.
With the credit returned on the edge of the root decision, three credits are
in flight in steady traffic, so a depth of 3 still sustains a vector per
output every cycle. The root always retires at least one head a cycle into the
banks, which never stall, so the tree cannot deadlock.

Drain ready
~~~~~~~~~~~

``drain<p>_ready`` is a register, loaded each edge. For the middle slot that
port p feeds (position ``p mod 4`` of middle node ``p / 4``), the spine counts
the entries stored after the decision made in the current cycle, plus the
vector in the port register, plus one if the ready register is high, since a
transfer may take place on the coming edge. Ready is set while that count is
at most ``BUFFER_DEPTH - 1``. In steady traffic without collisions the count
is 2, so a depth of 3 still gives eight vectors a cycle. The count also covers
a port 2i+1 that merges into position 2i, since a merged pair takes a single
entry.

Destination lookup
~~~~~~~~~~~~~~~~~~

The lookup at a+1 reads copies of ``BANK_MAP`` and the bases that are delayed
by two core cycles. A vector accepted on edge W+1 after a register edge W
therefore uses the values from before W, the same vectors that the
ready register let through, and no vector changes row when software writes
the table or resets the registers.

Bank control
~~~~~~~~~~~~

The root's two results of each cycle are in different banks, so each bank
takes at most one update a cycle and the banks never stall. For each bank the
spine holds the rows of its updates three cycles back and computes the
forwarding selects. Result reads and the clear enter the same issue stage,
which no root result uses at that time (reads are taken only while the tree is
empty, and the clear waits for it), with ``bank_zero`` set.

Result path
~~~~~~~~~~~

A read accepted on edge e at the east port register reaches a spine register
at e+1 and the bank issue stage at e+2, two edges ahead of any drain accepted
on edge e-1. It reads the SRAM on edge e+4. Each slice's four read data buses
go through a 4:1 multiplexer to one 64-bit slice of the result bus, which is
registered on its way east at e+5 (the spine register) and at the east port
register at e+6. A read of a row that one of the three reads before it in the
same bank is clearing returns zero, applied at the spine register.

The spine register of a slice is placed where the timing-driven placement
balances its two stages, the SRAM read with the multiplexer and the run on
to the east port. For the slices west of the spine it lies between the
slice's SRAMs and the spine, and for those east of it beside the SRAMs,
since a register at the spine would send their data back west and then east
again. In run 15 the mean x of each slice's 64 registers was:

.. list-table::
   :header-rows: 1

   * - slice
     - SRAM centre (um)
     - register mean x (um)
     - on to the east port (um)
   * - 0
     - 48
     - 238
     - 572
   * - 1
     - 145
     - 305
     - 505
   * - 2
     - 242
     - 324
     - 486
   * - 3
     - 339
     - 336
     - 474
   * - 4
     - 465
     - 485
     - 325
   * - 5
     - 562
     - 569
     - 241
   * - 6
     - 658
     - 668
     - 142
   * - 7
     - 755
     - 764
     - 46

The spine starts at x = 385 um and the east port registers stand at about
810 um. Both stages use LVT scan flops (``lvt_registers`` in the top's
settings), because with RVT flops they missed setup by 3 to 13 ps (run 11).

Registers and clocks
~~~~~~~~~~~~~~~~~~~~

The register block runs on ``clk_reg`` and feeds core logic directly, because
``clk_reg`` is synchronous to ``clk`` and rises on core edges. Event counters
are kept in the core domain and read across, because a one-cycle core event is
seen by only every second register edge. The clear request is a level held in
the register block until the core reports that the clear is done, by a level
handshake, so neither domain's reset alone loses track of it.

The AXI inputs leave only 677 ps of the register cycle inside the block, and
the register block sits 350 um from the east pins, so the read address, the
write address, the write data's low byte and its strobe are registered on
every register edge and decoded from those copies. A ready rises one edge
after its valids, and the master holds a transfer's address and data until
the handshake, so the copies equal the pins on the handshake edge, which the
RTL asserts. The responses come on the same edges as before.

Note that ``clk_reg`` comes out of a register on ``clk``, so in a zero-delay
simulation the register domain sees the core values of the shared edge,
one register cycle earlier than the hardware, whose clock tree makes it take
the old ones. Only the clear handshake's levels and the counters cross in
that direction, and both work either way; the interface allows counter reads
that much latitude.

Module boundaries
~~~~~~~~~~~~~~~~~

All of these are inside ``psc_top``, in the spine and the east interface. Times
are edges after the drain's accepting edge a, or after a result read's
accepting edge e at the east port register.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - from, to
     - timing and meaning
   * - ``core_rst_n``
     - top, all core logic
     - ``rst_n`` registered once; the east port registers it once more
   * - ``leaf_merge``, ``mid_*``, ``root_*``
     - spine, tiles
     - registered at a+1, a+2 and a+4
   * - ``root_valid``, ``root_bank``, ``root_row``
     - spine, bank control
     - destinations of root outputs 0 and 1, registered at a+4 with the root
       controls; the two banks differ
   * - ``tree_busy``
     - spine, bank control
     - combinational: a vector is held in the spine's port, lookup, slot,
       middle result or root slot registers (root results excluded)
   * - ``hold``
     - top, spine
     - ``clear_request | clear_active``: every drain ready low
   * - ``read_valid``, ``read_addr``
     - result port, bank control
     - the east port register, at e, masked by the port's own reset copy so
       that a read taken just before a short reset is not executed after it
   * - ``read_allow``
     - bank control, result port
     - registered at x: in the cycle before x the tree was not busy, no clear
       was pending or running, and the core was out of reset. The result port
       registers it at x+1 as its ready register
   * - ``bank_steer``, ``bank_load``, ``bank_forward_*``
     - bank control, tiles
     - registered at a+6 (e+3 for a result read)
   * - ``bank_add``, ``bank_chain``, ``bank_zero``
     - bank control, tiles
     - registered at a+7 (e+4)
   * - ``bank_retire``
     - bank control, tiles
     - registered at a+8 (e+5)
   * - ``sram_read``, ``sram_read_row``
     - bank control, SRAMs
     - registered at a+6 (e+3); the SRAM reads on a+7 (e+4)
   * - ``sram_write``, ``sram_write_row``
     - bank control, SRAMs
     - registered at a+9 (e+6); the SRAM writes on a+10 (e+7)
   * - ``result_bank``, ``result_load``, ``result_zero``
     - bank control, result path
     - registered at e+4: slice multiplexer select, and load and zero of the
       result register at e+5
   * - ``result_valid``, ``result_data``
     - result path, result port
     - the spine result register, at e+5; the port registers it at e+6
   * - ``accept_events``, ``stall_event``, ``read_event``
     - spine and result port, counters
     - registered event counts of one edge
   * - ``clear_request``, ``clear_done``, ``clear_active``
     - register block, bank control
     - level handshake: the request stays set until ``clear_done`` is seen;
       ``clear_done`` stays set until the request falls; ``clear_active`` is
       high from the start of the wait for an empty tree until the last row is
       written

The SRAM wrapper ``psc_sram_2p`` ties both clock pins to ``clk`` and the write
mask to ones. Its read data holds until the next read.

Size
----

The collision-buffer depth ``BUFFER_DEPTH`` is the one sizing parameter,
accepted from 3 to 10. The plan put a tile at about 19,000 cells and the top's
own logic at about 25,000, as placed. At the planned depth of 8 the tile's
first synthesis gave 12,869 cells, because the slot heads map to AND-OR
selects and the adders to few large cells, so we set the depth to 10, the top
of the range (run 01). The corrected planned sizes are then:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - as placed
     - as routed
     - flops
   * - ``psc_tile`` (each of 16)
     - 14,312
     - 16,496
     - 17,821
     - 6,156
   * - ``psc_top``, own logic
     - 11,830
     - 25,825
     -
     - 3,313

The top's placed count includes 4,797 port buffers and 2,048 tie cells for
the SRAM write masks. Figures are from run 01.

Floorplan
---------

The block is a row of 16 tall tiles under a row of 32 SRAMs, with the control
spine in the middle and the register and result ports at the east end.

::

   north  [scan pins]  [SRAM row: banks 0 to 3 of slice s above tiles 2s, 2s+1]
          +-------------------------------------------------------------+
          | channel: broadcast repeaters, bank addresses, result bus    |
          +--+--+--+--+--+--+--+--+-----+--+--+--+--+--+--+--+--+------+ east:
          |T0|T1|T2|T3|T4|T5|T6|T7|spine|T8|T9|  ...           |T15| res_*,
          +--+--+--+--+--+--+--+--+-----+--+--+--+--+--+--+--+--+------+ s_axi_*
   south  [drain lanes 0 to 7, lane-major] [tags, clk, resets] [lanes 8 to 15]

Tile
~~~~

The tile is 44.928 x 112.59 um. Its width is the 48.384 um lane pitch, 28 times
1.728 um, less a 3.456 um plain channel, so that its pins and its 832 sites
stay on the grid of every routing layer. The height came from the routed
design: synthesis gave 2,659 um2, the scan flops raise it to 3,108 um2, and
port buffers, the clock tree and about 1,000 hold buffers bring the routed
tile to 3,430 um2. At 68% with the taps that takes 417 rows of 0.27 um. The
drain lanes enter on the south edge, port 0 bit 0 at the west end. The north
edge carries, west to east, banks 0 and 1, the leaf and middle controls, the
clock and scan pins with the root controls, and banks 2 and 3. Data flows
north: leaves at the south, middle nodes in the middle, the root and the bank
pipelines at the north edge beside the SRAM data pins.

Top
~~~

The die is 822.528 x 193.05 um (4.26 to 1):

* width: half a channel (1.728 um) at each end, 16 tiles at a 48.384 um
  pitch, a 32.832 um spine, and a 20.736 um east strip;
* height: a 5.94 um south strip for the drain port buffers, the 112.59 um
  tiles, a 40.23 um channel, and the 33.6 um SRAM row, whose bottom edge sits
  on the M4 track pitch.

The SRAMs stand at R0 with their pins facing west, four per slice, centred
over the channel between tiles 2s and 2s+1, each with a 4.032 um escape gap.
The tiles use M1 to M6, so the top crosses them on M7 alone; horizontal top
wiring runs in the channel, the south strip and on M6 over the SRAM row.
The plain channels between tiles carry supply straps only, and are blocked
to signal wires on M2 to M6 like the tiles.
The east strip holds the result and register port registers in a region of
their own.

Clocks
------

``clk`` enters at the middle of the south edge. The budget from the pin to any
flop or SRAM is 640 ps for ``clk`` and 760 ps for ``clk_reg``, with at most 380
ps of it inside a tile, and skew is held to 120 ps across the block and 60 ps
within a tile. The farthest tile clock pin is about 500 um of trunk from the
clock pin, so we hold a tile's own tree to 300 ps and leave about 340 ps for
the trunk. The trunk runs up the spine and along the channel from strong
LVT buffers on M7 and M6, and taps each tile's clock pin. With RVT buffers
the tiles' flops saw ``clk`` about 655 ps after the pin (run 11), and with
LVT 578 ps at most (run 12). The top's own registers
are balanced to the mean arrival at the tiles' flops, because the port
budgets count from the mean of all registers, which in a flat view is the
tiles' flops' mean. The tile's timing view gives only its shortest and
longest clock paths, so the tile's flow also writes the flops' mean
insertion (206.8 ps at SS, 17.7 ps above the paths' midpoint), and the top
adds the difference. The balance is made in two steps: latency buffers on
the global routes, and a trim on the extracted detailed routes that brings
the registers to 5 ps after the flops (588.7 against 582.5 ps at SS in run
18). The SRAM clock pins are tapped about 50 ps ahead of the register
leaves, so that the SRAMs' 50 ps input hold needs few buffers and their
read data gains the same time. ``clk_reg`` is a divide-by-2 clock defined
on the output of the register clock select.

The divider does not take ``clk_reg_phase`` straight from the pin. A port
register takes the phase at the core registers' mean arrival, like every other
input, and the divider takes that register's complement one edge later, which
is the same value while the SoC alternates the phase. The divider is then no
port register, and we clock it about 460 ps ahead of the core registers. Its
clock to output, the register clock select and the register clock's own tree
take 400 to 440 ps, so the register clock's leaves can be brought to the core
registers' mean, inside their 760 ps budget. In scan shift the register
block takes ``clk`` through the select and skips the divider, so its leaves
lead the core's by about 80 ps at FF, and its paths into the spine carry
hold buffers on their branches for that mode. With the divider sampling the pin
itself, as first built, it could lead by only 250 ps (the 270 ps phase budget
left no more), and the leaves came to 766 to 808 ps after routing.

Tile port budgets
-----------------

The tile's budgets follow from where its pins meet the top. They count from
the mean clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1

   * - pins
     - max (ps)
     - min (ps)
     - reason
   * - ``drain_lane``
     - 330
     - 10
     - the block's 270 ps plus the top's port buffer and a short wire
   * - controls (``leaf_merge``, ``mid_*``, ``root_*``, ``bank_*``)
     - 450
     - 30
     - a spine register across up to 420 um of repeated channel wire
   * - ``sram_rdata``
     - 300
     - 140
     - the SRAM's clock-to-output (218 ps in its typical-only view), clocked
       about 50 ps early
   * - ``sram_wdata`` (output)
     - 150
     - 0
     - the SRAM's setup and the wire to it
   * - scan
     - 1000
     - 0
     - the block's shift budget

Power
-----

The tile's grid is M1 and M2 rails with M5 and M6 straps and pins on M6. The
top adds M5 straps over the SRAMs, whose supply pins are M4 stripes, M7 straps
over everything, and M8 and M9 for the chip grid, with the block's pins on M9.
The static IR-drop limit of 3% per rail is split 1.0% to the tile and 2.0% to
the top, because the drops of the two levels add. Each SRAM is counted at
1.5 mW.

Scan and Vt
-----------

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement, in chains of at most 1,200 flops inside one
partition: six in each tile and four in the top, 100 in all. The kit's scan
flop has only an inverted output, so chains invert. Clock gates take
``scan_en`` as their test enable.

Synthesis maps with RVT first, so that flops and clock buffers are RVT, and
uses LVT and SLVT only where timing asks for them. The tile's flops stay
RVT. At the top the trunk buffers and the 1,024 result bus registers are
LVT, and the repair may choose LVT scan flops, because the top's registers
drive wires of up to 650 um and LVT takes about 30 ps off their clock to
output at SS. Each partition must stay at or below 32% SLVT cells and at or
above 35% RVT cells with every timing and clock target met. The routed tile
has 4.6% SLVT and 85.0% RVT (run 10), and the routed top 17.9% SLVT, 13.3%
LVT and 68.8% RVT (run 12).

RTL freeze
----------

The RTL is frozen as of the layouts of run 10. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded with it. The open items at freeze (setup at SS on the result bus
and drain data, static IR drop, tile clock insertion) were closed in the
power grid (run 11) and the flow (run 12), with no RTL change.

The outlines at freeze:

.. list-table::
   :header-rows: 1

   * - level
     - die, width x height (um)
     - core, width x height (um)
     - from
   * - ``psc_tile``
     - 44.928 x 112.59
     - 44.928 x 112.59 (the core is the die)
     - 417 rows of 0.27 um at 832 sites of 0.054 um; routed cell area
       3,433.4 um2 in 5,058.4 um2 is 67.9%, against 68%
   * - ``psc_top``
     - 822.528 x 193.05
     - 821.988 x 192.51 (0.27 um inset on each side)
     - 16 tiles at the 48.384 um lane pitch, the 32.832 um spine, the
       20.736 um east strip and two half channels across; the south strip,
       the tiles, the channel and the SRAM row up (see Floorplan)
