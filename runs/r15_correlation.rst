Runs 12 to 15: flow timing against sign-off
============================================

Run 12 closed the top at sign-off with 1.8 ps of setup and 0.2 ps of hold,
but the routed repair aimed from two single gaps that had been measured on
earlier runs. Here we compare the two timers endpoint by endpoint, first on
the routed top of run 12, to find where the flow's figures part from
sign-off's, and then on run 15, which has the fixes.

The flow's side comes from ``scripts/endpoint_slack.tcl``, which reads the
routed DEF, the Liberty of one corner (the tile's timing view of that corner
included) and a SPEF in a session of its own, and writes the worst slack at
every endpoint under 60 ps. ``scripts/timing_correlation.py`` then matches
each endpoint with the ``slack`` lines of sign-off's
``timing/func/CORNER/sta.tsv`` and groups them by path class. The offset is
the flow's slack less sign-off's, so a positive offset means the flow is
optimistic. Setup is taken at SS and hold at FF, in the functional mode.

Three ways of reading the same layout
-------------------------------------

A. As the flow's stages read it: the constraints first, then the flow's
   own extraction.

B. The flow's extraction, with the constraints read after it.

C. Sign-off's own parasitics (``parasitics/SS.spef`` and ``FF.spef``), with
   the constraints read after them.

Setup at SS, offsets in ps (mean / largest):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - A
     - B
     - C
   * - inputs
     - 4,142
     - 14.8 / 28.6
     - 2.7 / 16.4
     - 0.3 / 0.5
   * - into tiles
     - 134
     - -0.1 / 17.0
     - -0.1 / 17.0
     - -0.1 / 0.1
   * - into SRAMs
     - 38
     - -6.0 / 4.4
     - -6.0 / 4.4
     - 0.0 / 0.2
   * - top registers
     - 362
     - -8.2 / 24.1
     - -8.2 / 24.1
     - -1.5 / 0.2
   * - outputs
     - 10 to 30
     - -43.4 / -25.4
     - -29.0 / -10.4
     - -39.5 / -39.0

Hold at FF, offsets in ps (mean / largest):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - A
     - B
     - C
   * - inputs
     - 4,284
     - 0.2 / 9.6
     - 0.5 / 9.9
     - 0.2 / 0.3
   * - into tiles
     - 540 to 593
     - 3.2 / 12.0
     - 3.2 / 12.0
     - -0.5 / -0.3
   * - into SRAMs
     - 102 to 189
     - 5.6 / 17.0
     - 7.7 / 17.0
     - 0.3 / 0.5
   * - top registers
     - 5,000 to 5,300
     - 0.8 / 10.5
     - 0.8 / 10.5
     - -0.2 / 0.8
   * - outputs
     - 47 to 240
     - -26.0 / -16.3
     - -24.4 / -16.7
     - -17.8 / -17.1

On sign-off's parasitics (C) the flow's timer agrees with sign-off within
0.5 ps on every class but the outputs, so the two timers are not the cause.
Two things in the flow are.

Port budgets counted from the wrong register. The constraints take their
reference from the register whose clock arrival lies nearest the mean, and
that register is picked when the constraints are read. The flow's stages
read them before any parasitics, so the pick was made on unloaded clock
nets, and the input paths of run 12 read 12 ps better on average than at
sign-off (A against B). In the routed top of run 13 the gap was 26 ps: the
flow reported +3.2 ps of setup on the drain inputs and a session that read
the constraints after the SPEF reported -22.3 ps on the same path. The
flow's stages now read the constraints again once the parasitics are in
(``recount_port_budgets`` in ``flow/scripts/common.tcl``).

Vias left out of the extraction. The kit's technology LEF gives the cut
layers no resistance, so the flow's extraction counted none, while sign-off
sets the kit's values (17.2 ohm a cut on V1 to V3 down to 6.3 ohm on V8)
before it extracts. The flow read up to 24 ps better setup and 17 ps better
hold than sign-off at single endpoints (B against C). The flow now sets the
same resistances from the kit's wire settings when it loads a design
(``set_via_resistances``).

The outputs read 17 to 40 ps worse in the flow than at sign-off, on both
sets of parasitics. The output budgets count from a register's clock pin, and
the two timers differ in how much of the common clock path they credit on
such a check; we did not trace it further. The flow is the pessimistic side.

After the fixes
---------------

Run 15 is the first layout built with both fixes. Its flow SPEF against
sign-off's parasitics (read as in B), offsets in ps (mean / largest):

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - inputs
     - -2.2 / 9.4
     - 4.9 / 10.3
   * - into tiles
     - -6.0 / 9.7
     - 9.5 / 15.3
   * - out of tiles
     - no endpoint under 60 ps
     - 1.4 / 10.4
   * - into SRAMs
     - -3.7 / 16.2
     - 9.0 / 15.3
   * - top registers
     - -8.6 / 17.7
     - 0.7 / 8.7
   * - outputs
     - -47.1 / -46.4
     - -28.6 / -7.4

The means moved toward zero but single endpoints still differ by up to
18 ps, and the flow's hold is optimistic by 9 to 10 ps on average into the
tiles and the SRAMs. The two extractions still part on the clock nets: at
FF the flow's SPEF brings ``clk`` to the tiles' pins 11.3 ps earlier than
sign-off's does (214.1 against 225.4 ps mean), to the top's registers
7.3 ps earlier and to the SRAMs 10.3 ps earlier. The flow extracts with its
router's own engine and sign-off with OpenROAD's, from the same rules file
and now the same via resistances; we did not find the rest of the
difference. It is not the way the parasitics are read: on run 19's routed
top, reading the SPEF once for both corners and once per corner
(``read_spef -corner``) gave the same worst setup and hold slack at SS and
FF, to 0.01 ps.

Margins
-------

The routed repair had aimed 18 ps above hold and 5 ps above setup, from a
13.5 ps gap on the trunk to tile 8 (run 11) and a 3.4 ps gap (run 12), both
largely the reference and via errors above. It now aims 10 ps above hold,
which covers the 9 to 10 ps mean hold optimism into the tiles and SRAMs,
and 5 ps above setup, where the flow is pessimistic on average. Sign-off of
run 15 gave 7.0 ps of setup at SS and 4.6 ps of hold at FF in the
functional mode, and its one miss (0.5 ps, shift mode) was on a path that
the shift repair had left out (see "Runs 13 to 18", Shift-mode hold). A single
endpoint can still be up to 15 ps optimistic, so the margins are no
guarantee; each layout is judged by sign-off itself.

Not covered: the shift mode, and the typical corner.
