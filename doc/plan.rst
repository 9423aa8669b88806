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
in the interface document (PSC interface), and this page covers how it is
built.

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
     - SRAM read enable and row registered; ``bank_steer``, ``bank_load``
       and ``bank_forward_*`` registered
     - root slot writes and operand registers
   * - a+7
     - SRAM read edge; ``bank_add``, ``bank_chain`` and ``bank_zero``
       registered
     - root add: two outputs; ``bank_steer``, ``bank_load`` and
       ``bank_forward_*`` registered at the tile
   * - a+8
     - ``bank_retire`` registered; retire stage (``stage3_row``)
     - bank lane and operand registers; ``bank_add``, ``bank_chain`` and
       ``bank_zero`` registered at the tile
   * - a+9
     - SRAM write enable and row registered (``sram_write``,
       ``sram_write_row``)
     - ``sum`` register; ``bank_retire`` registered at the tile
   * - a+10
     - SRAM write edge
     - history register ``hist <= sum``

A vector is written to its bank on edge a+10, 11 cycles counting the accepting
one, against the 14 that the sequencer allows. The broadcast meets timing in
one stage (run 19), and the other three cycles are spare. Each middle and root
stage is split into a select stage and an add stage, because a head
multiplexer, a 4:2 compressor and a 32-bit adder in one cycle need about 13
logic levels. That is about 666 ps at SS even in LVT, against about 605 ps
left of the 673.4 ps cycle after clock to output, setup and uncertainty. Both
figures are estimates of the plan.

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
are given in ``psc_pkg``. Middle node m takes the m-th field of each
``mid_*`` port.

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
one served, so a waiting head is served within four sends. (A shared pointer
that stepped every cycle would fall into step with the ready logic and starve
half the ports of a busy bank, as run 07 showed.) The root also requires the
second to be in another bank. Every candidate with a picked destination is added into
that output. Heads that are taken leave their slot. An incoming vector that is
not taken, or whose slot is not empty, is written at the slot's tail.

Merging on the destination is exact by construction, because two vectors for
one row end in that row whether or not they are merged.

Credits
~~~~~~~

Middle node m output k feeds root position 2m+k. The spine keeps a credit
count for each root slot, starting at ``BUFFER_DEPTH``. A middle node uses an
output only while its credit is above zero. Sending takes one credit, and the
credit returns when the vector leaves the root, from its slot or by bypass.
With the credit returned on the edge of the root decision, three credits are
in flight in steady traffic, so a depth of 3 still sustains a vector per
output every cycle. The root always retires at least one head a cycle into the
banks, which never stall, so the tree cannot deadlock.

Drain ready
~~~~~~~~~~~

``drain<p>_ready`` is the AND of a ready register, loaded each edge, and the
registered core reset. For the middle slot that port p feeds (position
``p mod 4`` of middle node ``p / 4``), the spine counts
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
to the east port. For slices 0 to 2 it lies between the slice's SRAMs and
the spine. For slice 3, whose SRAMs end 22 um short of the spine, and for
the slices east of the spine it lies beside the SRAMs, within 20 um of their
centre. A register at the spine would send the data of an east slice back
west and then east again. In run 19 the mean x of each slice's 64 registers
was:

.. list-table::
   :header-rows: 1

   * - slice
     - SRAM centre (um)
     - register mean x (um)
     - on to the east port (um)
   * - 0
     - 48
     - 238
     - 568
   * - 1
     - 145
     - 305
     - 501
   * - 2
     - 242
     - 324
     - 483
   * - 3
     - 339
     - 336
     - 471
   * - 4
     - 465
     - 485
     - 322
   * - 5
     - 562
     - 569
     - 237
   * - 6
     - 658
     - 668
     - 139
   * - 7
     - 755
     - 764
     - 42

The spine starts at x = 385 um and the east port registers stand at a mean
x of 806 um. The flow makes the registers of both stages LVT scan flops at
the scan swap (``lvt_registers`` in the top's settings), because with RVT
flops they missed setup by 3 to 13 ps (run 11). Timing repair after
placement may then return registers that have slack to RVT, and nothing in
the flow keeps them LVT. In run 19 the routed top has 439 of the 1,024
registers in LVT and 585 in RVT, and setup passes at sign-off.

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
RTL asserts. The write response and the read data are set on the handshake
edge.

Note that ``clk_reg`` comes out of a register on ``clk``, so in a zero-delay
simulation the register domain sees the core values of the shared edge,
one register cycle earlier than the hardware, whose clock tree makes it take
the old ones. Only the clear handshake's levels and the counters cross in
that direction, and both work either way. The interface allows counter reads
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
     - the east port register, at e. The port takes no read on the edge at
       which the core logic resets, because ``res_ready`` is closed by
       ``close_rst_n``, a copy of the core reset register at the east edge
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
     - level handshake. The request stays set until ``clear_done`` is seen,
       and ``clear_done`` stays set until the request falls. ``clear_active``
       is high from the start of the wait for an empty tree until the last
       row is written

The SRAM wrapper ``psc_sram_2p`` ties both clock pins to ``clk`` and the write
mask to ones. Its read data holds until the next read.

Size
----

The collision-buffer depth ``BUFFER_DEPTH`` is the one sizing parameter,
accepted from 3 to 10. The plan put a tile at about 19,000 cells and the top's
own logic at about 25,000, as placed. At the planned depth of 8 the tile's
first synthesis gave 12,869 cells, because the slot heads map to AND-OR
selects and the adders to few large cells, so we set the depth to 10, the top
of the range (run 01). The planning figures of run 01 at depth 10 were:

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

As built in run 19 the sizes are:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - as placed
     - as routed
     - flops
   * - ``psc_tile`` (each of 16)
     - 14,312
     - 16,513
     - 17,886
     - 6,156
   * - ``psc_top``, own logic
     - 12,773
     - 26,873
     - 39,346
     - 3,347

The tile's placed and routed counts include its 1,043 tap cells, as the
utilization check counts them, and its routed cell area is 3,433.8 um2 with
the taps. The top's counts leave out its 7,600 tap cells and the fill. The
flops are those of the scan chains.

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

The tile is 44.928 x 112.59 um. Its width is the 48.384 um lane pitch, 28
times 1.728 um, less a 3.456 um plain channel, so that its pins and its 832
sites stay on the grid of every routing layer. The height came from the routed
design. In run 19 synthesis gave 2,659 um2, the scan flops raise it to 3,108
um2, and port buffers, the clock tree and about 1,000 hold buffers bring the
routed tile to 3,434 um2 with its taps. At 68% that takes 417 rows of 0.27 um.
The drain lanes enter on the south edge, port 0 bit 0 at the west end. The
north edge carries, west to east, banks 0 and 1, the leaf and middle controls,
the clock and scan pins with the root controls, and banks 2 and 3. Data flows
north: leaves at the south, middle nodes in the middle, the root and the bank
pipelines at the north edge beside the SRAM data pins.

Top
~~~

The die is 822.528 x 193.05 um (4.26 to 1):

* Width, west to east: half a channel (1.728 um), tiles 0 to 7, a
  32.832 um spine, tiles 8 to 15 and a 20.736 um east strip. The 16 tiles
  are 44.928 um wide, and within each half of eight a 3.456 um channel
  separates neighbours, 14 channels in all. The sum is
  1.728 + 16 x 44.928 + 14 x 3.456 + 32.832 + 20.736 = 822.528 um.
* Height, south to north: a 5.94 um south strip for the drain port buffers,
  the 112.59 um tiles, a 40.23 um channel, and the 33.6 um SRAM row, whose
  bottom edge sits on the M4 track pitch.

The SRAMs stand at R0 with their pins facing west, four per slice, centred
over the channel between tiles 2s and 2s+1, each with an escape gap of
4.024 um on its west side (run 19). The tiles use M1 to M6, so the top
crosses them on M7 alone. Horizontal top wiring runs in the channel, the
south strip and on M6 over the SRAM row.
The plain channels between tiles carry supply straps only, and are blocked
to signal wires on M2 to M6 like the tiles.
The east strip holds the result port registers in a region of their own.
The register block's AXI port registers stand with the rest of the register
block in a region over the spine (run 19).

Clocks
------

``clk`` enters at the middle of the south edge. The budget from the pin to any
flop or SRAM is 640 ps for ``clk`` and 760 ps for ``clk_reg``, with at most
380 ps of it inside a tile, and skew is held to 120 ps across the block and 60
ps within a tile. The farthest tile clock pin is about 500 um of trunk from
the clock pin, so we hold a tile's own tree to 300 ps and leave about 340 ps
for the trunk. The trunk runs up the spine and along the channel from strong
LVT buffers on M7 and M6, and taps each tile's clock pin. With RVT buffers the
tiles' flops saw ``clk`` about 655 ps after the pin (run 11), and with LVT 578
ps at most (run 12). After closure the registers, the tiles' flops included,
see ``clk`` 510.8 to 589.3 ps after the pin at SS (run 19). The top's own
registers are balanced to the mean arrival at the tiles' flops, because the
port budgets count from the mean of all registers, which in a flat view is the
tiles' flops' mean. The tile's timing view gives only its shortest and longest
clock paths, so the tile's flow also writes the flops' mean insertion (206.8
ps at SS, 17.7 ps above the paths' midpoint, run 19), and the top adds the
difference. The balance is made in two steps: latency buffers on the global
routes, and a trim on the extracted detailed routes that brings the registers
to 5 ps after the flops (588.7 against 582.5 ps at SS in run 19). The SRAM
clock pins are tapped about 50 ps ahead of the register leaves, so that the
SRAMs' 50 ps input hold needs few buffers and their read data gains the same
time. ``clk_reg`` is a divide-by-2 clock defined on the output of the register
clock select.

Sign-off holds every register on a port path, from an input or to an
output, within 5% of the period (33.7 ps) of the registers' mean arrival.
The result port's 526 registers stand in the east strip, 400 um from the
spine, and on the register tree the builder left their branch 14 to 65 ps
after the mean (run 28). They have a root and a tree of their own beside
the register root, whose latency buffers bring them to the core registers'
mean on the placement and again on the global routes (the flow's
``result_lag``, 0 ps). On the routed wires the trim then gives the result
tree's root and latency buffers the flavors that land its registers nearest
that mean, and each leaf buffer whose port registers lie more than 20 ps
from the mean takes the flavor that evens them (``port_leaf_cap``). The
port budgets lose about 60 ps to sign-off's 5% derates at the mean, so the
outputs want their registers early and the inputs late: at 20 ps after the
core registers one result output missed setup by 14.8 ps in the flow (run
29). In run 29's layout the port registers lie 14.4 ps before to 21.1 ps
after the mean at SS and up to 30.0 ps after it at FF, in sign-off's
timing.

The divider does not take ``clk_reg_phase`` straight from the pin. A port
register takes the phase at the core registers' mean arrival, like every other
input, and the divider takes that register's complement one edge later, which
is the same value while the SoC alternates the phase. The divider is then no
port register, and we clock it about 460 ps ahead of the core registers (the
flow's ``divider_advance``). Its clock to output, the register clock select
and the register clock's own tree take about 425 to 445 ps on the global
routes (run 19), so the register clock's leaves can be brought to the core
registers' mean, inside their 760 ps budget. In scan shift the register
block takes ``clk`` through the select and skips the divider, so its leaves
lead the core's by about 80 ps at FF (run 18), and its paths into the spine
carry hold buffers on their branches for that mode. A divider that samples
the pin itself can be clocked only 250 ps ahead, because the 270 ps phase
budget leaves no more. In run 05 that left the register clock's leaves at
735.8 ps on the global routes, close to their budget, and in run 09
sign-off's clock check failed on the divider's port skew.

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
   * - ``scan_en``
     - 2500
     - 0
     - the block's shift budget of 1000 ps and 1500 ps for the top's
       ``scan_en`` tree, which takes up to 1,160 ps (run 28) and 1,059 ps
       (run 29) to the farthest tile at SS
   * - ``scan_in``, ``scan_out``
     - 1000
     - 0
     - the block's shift budget

Power
-----

The tile's grid is M1 and M2 rails with M5 and M6 straps and pins on M6. The
top adds M5 straps over the SRAMs, whose supply pins are M4 stripes, M7 straps
over everything, and M8 and M9 for the chip grid, with the block's pins on M9.
The static IR-drop limit of 3% per rail is split 1.0% to the tile and 2.0% to
the top, because the drops of the two levels add. The specification counts
each SRAM at 1.5 mW. Sign-off adds that to the SRAM view's own power on the
workload (about 8.2 mW an instance), so its drop is computed at 502 mW where
the specification's count gives 240 mW (run 19). Of the 240 mW the tiles draw
165 mW, the SRAMs 48 mW and the top's own cells 27 mW, so the top's power is
not in its own logic but in the SRAM row and the tiles below it.

Scan and Vt
-----------

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement, in chains of at most 1,200 flops inside one
partition: six in each tile and four in the top, 100 in all. The kit's scan
flop has only an inverted output, so a chain inverts when it holds an odd
number of inversions, flops and inverters together. In run 19 the top's
chains 96 to 98 invert and the other 97 chains do not. Clock gates take
``scan_en`` as their test enable.

Synthesis maps with RVT first, so that flops and clock buffers are RVT, and
uses LVT and SLVT only where timing asks for them. The tile's flops stay
RVT. At the top the trunk buffers are LVT, the flow makes the 1,024 result
bus registers LVT, and the repair may choose LVT scan flops, because the
top's registers drive wires of up to 650 um and LVT takes about 30 ps off
their clock to output at SS (run 12). The repair may also return result bus
registers to RVT, and 585 of them are RVT in run 19 (see Result path). Each
partition must stay at or below 32% SLVT cells and at or above 35% RVT cells
with every timing and clock target met. The routed tile has 4.6% SLVT, 10.3%
LVT and 85.1% RVT, and the top's own routed cells 20.0% SLVT, 12.7% LVT and
67.3% RVT (run 19).

Spare cells
-----------

Both levels carry spare cells, so that a later fix of the control logic can
be made in metal and vias alone. A fix in the tile is most likely a change to
a select or a mask behind a registered control, or one more register stage on
a control. In the spine it is most likely a tag or row compare (14-bit tags,
7-bit rows), a slot pointer or credit count that steps and wraps, a ready
term, or a register field with its enable. These need two-input NAND and NOR
gates, inverters and buffers, AND-OR and OR-AND cells for selects, exclusive
ORs for compares and counters, scan flops and a clock gate. The weakest sizes
are barred by the flow, so every spare is x1 or larger, and every spare is RVT
so that the Vt mix and the leakage stay where they were.

Spares stand in clusters. A control cluster sits at the mean place of the
registers of one stage, and cover clusters of a small mix fill in until no
placeable row is more than 40 um from a cluster (``spare_reach``). Each
cluster has its own two tie cells, and every input is tied to the level at
which the cell leaks least in the kit's tables. For example a NAND2x1 leaks
54 pW at TT with both inputs low and 101 pW with one high, and a NOR2x1 31 pW
with both high and 107 pW with both low.

.. list-table::
   :header-rows: 1

   * - cell
     - tile control
     - top control
     - cover
     - inputs tied
   * - NAND2x1
     - 5
     - 6
     - 2
     - low
   * - NOR2x1
     - 5
     - 6
     - 2
     - high
   * - INVx1, INVx2
     - 4, 1
     - 4, 2
     - 2, 0
     - high
   * - BUFx2
     - 2
     - 3
     - 1
     - low
   * - AO21x1
     - 2
     - 3
     - 1
     - high
   * - OA21x2
     - 2
     - 3
     - 1
     - low
   * - AO22x1
     - 1
     - 2
     - 0
     - high
   * - XOR2x2
     - 2
     - 3
     - 0
     - high
   * - SDFHx1
     - 2
     - 4
     - 0
     - low (D, SI, SE)
   * - ICGx1
     - 1
     - 1
     - 0
     - low (CLK, ENA, SE)
   * - TIELOx1, TIEHIx1
     - 1, 1
     - 1, 1
     - 1, 1
     -
   * - cells a cluster
     - 29
     - 39
     - 11
     -

The tile has six control clusters: the leaves, each middle node, the root,
and the bank pipelines of banks 0 and 1 and of banks 2 and 3 under their
pins. That is 174 cells, 1.0% of the routed tile's other cells, and no cell
of the tile lies more than 28.4 um from a cluster (run 20). The top has 13
control clusters: the spine's port and lookup registers, its two middle nodes
and its root, the bank control in two parts along x, the register block, the
result path in four parts and the result port in two. The cover clusters
lie in the south strip, the channel, the SRAM row and the east strip. In run
20 that was 54 cover clusters and 1,101 cells, 2.6% of the top's own other
cells, with no cell of the top more than 38.2 um from a cluster. Since run
22 the result port's two clusters stand at its registers' new mean beside
their pins, and 53 cover clusters suffice: 1,090 cells in 66 clusters, 2.7%
of the top's 40,260 other cells, no cell more than 38.5 um from a cluster
(runs 22 and 23).

The clusters are made in the global placement step (``spares.tcl``) and
legalized with the rest. They are named ``spare_CLUSTER_CELL_N``, with tie
cells ``spare_CLUSTER_tielow`` and ``spare_CLUSTER_tiehigh`` driving the nets
``spare_CLUSTER_low`` and ``spare_CLUSTER_high``. A cluster whose spot lies in
a placement region joins it, because the legalizer keeps other cells out.
The gates, the tie cells and the tie nets are dont_touch, so repair leaves
them. The flops are not, because the tree builder stops at a register that it
may not touch.

Spare flops and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop takes the cluster's clock (``clk``, or ``clk_reg`` in the
register block's cluster) and the tree builder gives it a leaf like any
register, so it is balanced with the rest when it is used. This costs the
trees 12 sinks in the tile (6,168 against 6,156) and 52 in the top. Its D,
SI and SE are tied low, its QN is open, and it is on no scan chain. In a fix,
D and QN are rewired and the clock stays as it is.

To put a used spare flop on a scan chain, the fix cuts the link between two
neighbouring flops of a chain in the same partition. The spare's SI takes the
first one's QN, its QN goes to the second one's SI, and SE moves from the tie
net to the nearest ``scan_en`` branch. The chain grows by one flop (1,027 in
a tile chain, under the 1,200 limit), its inversion flips, and the scan
shift test must be given the new length and inversion. For the top, make
traces the changed netlist from each ``scan_in`` to its ``scan_out``
(``scripts/scan_chains_trace.py``) and gives the test that list. The trace
refuses an inverter in a link, because the test counts one inversion a
flop. On the base layout it gives the stitcher's list line for line. A spare
flop that is left off the chains is not tested by scan.

The spare clock gate's CLK is tied low, so it is not in a tree. To use it,
the fix moves CLK to the nearest leaf net of the tree and ENA and SE to their
drivers, and moves the spare flops that it gates from their leaf to its
GCLK. That adds one sink to a leaf and takes one or more off another, which
moves those leaves' arrival by a few picoseconds, so the fix is timed again
with the clock check.

Area
~~~~

The spares take 19.0 um2 in the tile, which was at 67.9% routed before. The
hold repair on the global routes pads ends that already meet the 5 ps margin,
which took 217 buffers in run 19, and the flow now stops that padding at
67.9% (``hold_padding_limit``). With the spares the builder also drove 32
registers from most leaves, which left the tile's flops 27 ps later and 54 ps
apart, so the tree's leaf clusters are held to 20 registers
(``sink_cluster_size``). The routed tile is at 67.95% (run 20). The top's own
cells fill about a tenth of its rows, so its spares need no room made.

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
     - 417 rows of 0.27 um at 832 sites of 0.054 um. Routed cell area
       3,433.8 um2 in 5,058.4 um2 is 67.9%, against 68% (run 19)
   * - ``psc_top``
     - 822.528 x 193.05
     - 821.988 x 192.51 (0.27 um inset on each side)
     - half a channel, 16 tiles of 44.928 um with 14 channels of
       3.456 um, the 32.832 um spine and the 20.736 um east strip across.
       The south strip, the tiles, the channel and the SRAM row up (see
       Floorplan)

Release 1.2 metal change
------------------------

Release 1.2 changes two registers on the base layers of release 1.1, with
spares alone (PSC interface, Revisions). ``STALL_COUNT`` no longer
counts the stalls that a clear makes, and ``ID[7:0]`` reads 0x02. The RTL,
bench and model of the base stayed as they were, so that make rebuilt
release 1.1, until release 1.3 took the change into the RTL. The change lives in ``eco/stall_clear_id``: patches for the RTL
and for the bench and model, which ``make eco-source`` applies to a copy, and
the edit list for the routed top.

The RTL patch is written in the shape that the metal change builds, so that
sign-off's equivalence compares like with like. A new register in the spine,
``clear_seen``, takes ``hold`` (``clear_request | clear_active``) on every
edge. The readies at an edge were loaded from ``~hold`` one edge before it,
so ``stall_event`` now also needs ``~clear_seen``. We put that term into the
enable side of ``stall_event`` rather than into the counter. On the 1.1 top
the counter's carry from ``stall_event`` to ``stall_count[31]`` had 6.4 ps
of setup at SS in the router's timing, and ``stall_event``'s data 22.8 ps in
sign-off's (run 24), while the block enable into its last gate had 205 ps.
``ID_VALUE`` becomes 0x5053_4302.

In the layout, synthesis had folded ``hold`` into the ready logic, so the
change makes it again. Eight spares take the change. Two of them are buffers
that sign-off asked for: one drives the 130 um wire to the mask, whose slew
was 322.6 ps (at most 320), and one delays the new flop's data, whose hold
in the shift mode was 2.4 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - spare
     - cluster
     - use
   * - ``spare_spine_root_nand2x1_0``
     - spine root
     - ``hold``, from the inverted outputs of ``clear_request`` and
       ``clear_active``, on branches with 160 and 238 ps of setup
   * - ``spare_spine_root_bufx2_1``
     - spine root
     - delays ``hold`` into ``clear_seen`` for hold in the shift mode
   * - ``spare_spine_root_sdfhx1_1``
     - spine root
     - ``clear_seen``, on chain 98 between ``u_spine.sum_dest[26]`` and
       ``u_spine.sum_dest[14]``, on the same clock leaf as both
   * - ``spare_spine_root_bufx2_2``
     - spine root
     - drives ``~clear_seen`` over 130 um to the spine port's cluster
   * - ``spare_spine_port_oa21x2_2``
     - spine port
     - masks the block enable on input C of ``stall_event``'s last gate
   * - ``spare_regs_nand2x1_0``
     - register block
     - the ID read select, from the decode of words 0x000 and 0x008 and
       ``read_word[3]``
   * - ``spare_regs_oa21x2_0``
     - register block
     - masks the read strobe of ``s_axi_rdata[0]`` on an ID read
   * - ``spare_regs_oa21x2_1``
     - register block
     - pulls down the first term of read bit 1 on an ID read

Each gate sits on an early input of the logic that it alters. Two first
tries show why. A mask OA21 from the spine root's cluster, 100 um from the
gate that it feeds, cost the block enable 240 ps, and a tap on the branch of
``clear_request`` into the ready registers cost that path 92 ps. The edit
list gives the slack of each tapped branch.

Chain 98 grows from 837 to 838 flops and no longer inverts, and the hand-off
chain list and the scan shift test follow the netlist. Sign-off judges the
change with ``signoff/psc_top_change.toml``: the patched copy's design file
for the bench and the rtl check, the patched RTL resynthesised
(``make eco-synth``) for equiv, and ``[frozen]`` keeping the base layers,
pins, pin order and outline, with no cell added, moved or removed.

Release 1.3 layout
------------------

Release 1.3 lays out the top again, because two reset faults at the ports
need new logic (design review N1 and N2). Its RTL holds release 1.2's
change in the same structure as the patch did, so ``eco/stall_clear_id``
and release 1.1's top ECO no longer apply. They stay in ``eco/`` and are
made at commit b8c281d. ``ID[7:0]`` reads 0x03. The tile keeps its layout.

* ``s_axi_bvalid`` and ``s_axi_rvalid`` are their registers ANDed with
  ``cfg_rst_n_q``, as the AXI readies are.
* ``res_ready`` is ``ready_q & port_rst_n & close_rst_n``. ``close_rst_n``
  takes the ``rst_n`` pin on the same edge as the core's reset register, in
  a register of its own at the east edge, because the core's is a cycle's
  wire away. Its input runs 420 um from the pin under the spine, which nine
  SLVT buffers cover with little to spare. The last routed stage can give
  a register still late on its input a clock one buffer later, within 25 ps
  of the registers' mean for a port register (``port_skew_cap``). In run
  28 it took ``close_rst_n`` and ``stall_event``; in run 29's layout, with
  the result port on its own tree (see Clocks), neither needed it, and
  sign-off's timing gives ``close_rst_n`` 14.2 ps on its input and 75.1 ps
  to ``res_ready``.
* The flow's shift repair and the flat timing time ``scan_en`` at the top
  with the test ports' 1 ns budget, and the tile's ``scan_en`` budget
  allows for the top's tree. Sign-off's shift mode holds it high, because
  timed there it makes the divider, clocked about 400 ps ahead on purpose,
  a port register (see Clocks).

