Top, twelfth run: the chain's spacing through sign-off, and a new column tree
=============================================================================

This record covers the stall and reset chains at three times the spacing
taken through the flow's ECO and sign-off, a new tree over the port column,
the column's clock moved later, and two trials of wider spacing on the far
mantissa wires that were withdrawn.

The chain at three times the spacing, through sign-off
------------------------------------------------------

Commit ``967730f`` (whose flow is that of ``83cf5c5``) ran in the clean
clone of the eleventh run's third ``make signoff``, with a copy of that
run's ``build/`` (commit ``58d6e8f``). Only the top's route stage and
what follows it had new inputs, so the tile, the top's placement and its
tree were that run's, on eight threads as in the flow. The top's parts of
``make signoff`` then ran in order (``signoff-top-flow``, the top's two
sign-off runs and the own checks).

- Global route: 0 overflow; the stage's repair ended at -17.2 ps on 101
  endpoints (the eleventh run: -19.7 ps on 137).
- Detailed route: 0 markers after 15 iterations (10,893, 3,628, 3,837,
  818, 263, 175, ... 2, 0) in 37 minutes; the ECO's route 0 after 10.
- The ECO's repair started at -87.2 ps (``loop_mask[9]``, 351 endpoints)
  and ended at -10.5 ps on 116, stopped on the column's stall paths, whose
  nets it cannot buffer (``RSZ-0075``).

Sign-off of the closed top::

    fail setup/func/SS: -0.0235 ns (at least 0), g_lane[8].u_tile/loop_mask[3] to u_spine.u_lsr.loop_mask[3]$_SDFF_PP0_/D; 40 of 4851 endpoints miss, by 0.2005 ns in all
    fail slew/func/SS: 79 pins over; worst _11955_/A 0.3995 ns (at most 0.32), _11482_/A 0.393 ns (at most 0.32)
    SIGNOFF OPEN vpu_top (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's leakage-recovery ECO gave the same setup (-23.5 ps, 39 endpoints)
and slew (79 pins). The own checks passed except flat timing: setup at SS in
the functional mode -70 ps (TNS -57.0 ns), all three worst paths from
``stall`` into the column; met at TT (+52 ps) and FF (+114 ps); hold met at
every corner (+4 ps at FF).

Worst setup by class at SS on the signed-off database and sign-off's
parasitics (OpenSTA with the sign-off SDC), against the eleventh run:

.. list-table::
   :header-rows: 1

   * - Class
     - Eleventh run (ps)
     - This run (ps)
   * - ``stall`` into the column
     - -59.6
     - -13.0
   * - ``rst_n`` into the column
     - -35.9
     - +13.7
   * - ``stall`` to the tiles' pins
     - +0.4
     - +34.8
   * - tiles' ``loop_mask`` into the spine
     - +4.1
     - -23.5
   * - spine into the tiles' ``pk_shift``
     - +24.1
     - +30.3
   * - column to the tiles (``ld_mant``)
     - +515.4
     - +520.1
   * - tiles to the column (``st_mant``)
     - +541.2
     - +548.7

The chain now takes 190 ps from the pin buffer to its last cell's output
(the eleventh run: 221 ps). The column's worst path spends the rest in
the band cell at the far end of the chain's last wire (75 ps), three cells
that the resizer strung behind it (66 ps), and the register's AND and
AND-OR gates (78 ps)::

     16   68.4230    0.0577    0.0374    1.3340 v column_stall_5/Y (BUFx12f_ASAP7_75t_SL)
      2    3.6229    0.0188    0.0752    1.4093 v stall_column_5/Y (BUFx16f_ASAP7_75t_SL)
      1    2.4548    0.0123    0.0220    1.4313 v rebuffer12310/Y (BUFx3_ASAP7_75t_SL)
     11   14.1213    0.0167    0.0207    1.4520 v rebuffer10994/Y (BUFx12f_ASAP7_75t_SL)
     20   24.0388    0.0246    0.0230    1.4750 v split10984/Y (BUFx12f_ASAP7_75t_SL)
      1    5.0330    0.0194    0.0415    1.5165 v _12679_/Y (AND2x4_ASAP7_75t_SL)
      1    5.8000    0.0321    0.0367    1.5532 v _12680_/Y (AO21x2_ASAP7_75t_SL)
                                        -0.0130   slack (VIOLATED)

The new worst path, ``loop_mask[3]`` from the western lower tile to the
spine's mask register, runs through three placement buffers (``BUFx3`` and
``BUFx2``, up to 115 ps of slew) and an ``OR4x1`` of 130 ps. Before the ECO
the same class stood at -72 to -87 ps on every routed top so far; the
ECO's repair brought it to +4.1 ps on the eleventh run, but here gave up on
the column's paths first.

Across both levels the stall paths into the column miss by 57 ps more
than in the top's own timing. Both views count the input budget from the
mean clock arrival at the registers. In the top's view those are its own
1,612, of which the column holds about 1,040; across both levels they are
mostly the tiles', which come 40 ps after the spine's
(``TILE_CLOCK_LATE``). The column's paths into the spine had 137 ps to
spare, and ``ld_data``'s hold into the column 47 ps at SS.

A tree over the column
----------------------

Three trials on the eleventh run's routed tile views, seven threads on
CPUs 8-14 (so their placement is not the flow's), with the chain's rule.

Each group of four of the 16 bands gets a ``BUFx16f`` between the chain's
last wire and its bands' cells, so that wire carries four loads in place of
16. The complement's inverters hang on the group's net beside the band's
buffer, at the same depth, and the band and group nets are dont_touch, so
the resizer can size their drivers but string no cells behind them.

- Placement: worst -80 ps, ``stall`` into ``st_data[230]`` through the band
  copy of the store enable (``NAND2x2``), which drove 53 loads and got two
  slew buffers (81 ps).
- Global route: the stage's repair started at -56.3 ps on 82 endpoints
  and ended at -8.1 ps on 15 (the chain's run above: -17.2 ps on 101);
  0 overflow. Detailed route: 0 markers after 14 iterations (54 minutes).
- Final stage before the ECO (the flow's extraction): ``stall`` into the
  column -13.2 ps, ``rst_n`` -9.3 ps, ``stall`` to the tiles' pins +36.1 ps.
  The column's worst path now waits on one band net of 94 loads over 19 um
  of the column, with 66 ps of wire delay and 0.2 ns of slew at its far
  pin::

       93   75.2   53.2   19.4 1419.8 ^ stall_column_inverted_0_7/Y (CKINVDCx20_ASAP7_75t_SL)
                  203.4   65.8 1485.6 ^ _11354_/B (AND3x1_ASAP7_75t_SL)

So the column is split into 32 bands of about 6 um (four groups of eight),
and the store enable's band copies drive at most 16 loads each, on SLVT.
At placement, where the platform's average wire RC makes the chain about
50 ps a segment, the worst column path went from -80 ps (16 bands, one
copy a band) and -75 ps (16 bands, copies of 16) to -57 ps (32 bands);
the eleventh run had -72 ps there.

The far mantissa wires at three times the spacing (withdrawn)
-------------------------------------------------------------

The 79 slew misses are the far ends of the 512 segments between the port
column and the repeater bay (``mantissa_rep_store_N_net`` toward the column,
51 pins on the eleventh run, and ``mantissa_load_N_net`` toward the bay,
33 pins), 197 to 235 um long with up to 60 fF and 3.2 kohm. Since three
times the spacing took about a fifth of the chain's capacitance, the same
rule was tried on these 512 segments.

- On M6 and M7: global route dropped the rule on 181 of them after the first
  30 rounds of rip-up (``GRT-0273 Disabled NDR (to reduce congestion)``) and
  went on for five more rounds; stopped.
- On M6 only: 30 rounds without reaching zero overflow, the rule dropped on
  53 wires, and a second series begun; stopped.

Each row's 512 mantissa wires leave the column within its height, and two
tracks for half of them do not fit beside the supply straps. The slew
misses stay open; a repeater nearer the column would need room that the
outline does not have.

The flow of commit ``e75f45f``
------------------------------

Commit ``e75f45f`` takes the column tree with 32 bands and the store
enable's copies of 16 loads, and clocks the column's registers 40 ps after
the spine's (``COLUMN_CLOCK_LATE``), level with the tiles, so that the stall
paths into the column gain about that much across both levels. It ran in
the same clone and ``build/`` as the run above, from synthesis on (the
top's ``config.mk`` changed), eight threads.

- Placement: worst -57 ps (``stall`` into ``load_q[156]``; the run above
  had -72 ps there); 62 band cells for ``stall`` and its complement, 32 for
  ``rst_n``, 50 copies of the store enable gate, 102 nets held dont_touch.
- Tree: the column's 46 sides at 447.7 to 458.9 ps, 40 ps after the target
  of 413.5 ps; three spine registers on port paths delayed to stay within
  30 ps of the mean; hold on the column's inputs took 834 ``HB4xp67`` (the
  eleventh run: 775).
- Global route: 0 overflow; the stage's repair ended at -4.8 ps on 4
  endpoints, on ``stall`` into ``g_lane[8]``'s pin, and the column's paths
  were met.
- Detailed route: 0 markers after 10 iterations (10,624, 3,640, 3,707, 734,
  329, 177, 86, 82, 82, 0). The fifth iteration's 177 markers lay in and
  beside the column (172 at x < 12 um, on M2 to M5), where the tenth run's
  trial of a tree like this one had stopped at 34; here they cleared.
- Final stage, before the ECO (the flow's extraction, OpenSTA at SS):
  ``stall`` into the column -2.7 ps, ``rst_n`` into the column +32.3 ps,
  ``stall`` to the tiles' pins -8.3 ps, ``loop_mask`` into the spine
  -60.9 ps, ``pk_shift`` into the tiles -35.7 ps.
- The ECO's repair started at -60.9 ps on 127 endpoints and ended at
  -8.3 ps on 39, on ``stall`` into ``g_lane[8]``'s pin, whose chain wires it
  may not buffer.

``stall`` to the tiles' pins had +36.1 ps on the 16-band trial before its
ECO, and -8.3 ps here. The column
holds about two thirds of the top's registers, so clocking it 40 ps later
moved the top's mean arrival, which the input budgets count from, about
26 ps later, and the tiles' pins, on their own clock, lost that.

A trial of the same commit with 16 bands in place of 32 (seven threads on
CPUs 8-14, the eleventh run's tile views) ended global route's repair at
+0.3 ps, but before its ECO it had ``stall`` into the column at -41.0 ps
(``st_data[416]``) and ``ld_data`` into the column at -32.1 ps behind its
hold cells, so the flow keeps 32.

Sign-off of the closed top, from 21:01 UTC (the flow took 151 minutes from
synthesis to views, beside the trials on CPUs 8-14)::

    fail setup/func/SS: -0.008325 ns (at least 0), stall to g_lane[8].u_tile/stall; 5 of 4851 endpoints miss, by 0.0294 ns in all
    fail slew/func/SS: 73 pins over; worst _11383_/A 0.4088 ns (at most 0.32), _12071_/A 0.3978 ns (at most 0.32)
    pass port_skew/func/SS/clk: 0.034582 ns (at most 0.0588), u_spine.u_decode.dec_vb[0]$_DFF_P_/CLK at 0.4252, mean 0.4597
    SIGNOFF OPEN vpu_top (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: The top's sign-off, before and after
   :header-rows: 1

   * - Figure
     - Eleventh run (``58d6e8f``)
     - Chain spacing (``967730f``)
     - Column tree (``e75f45f``)
   * - setup at SS (ps)
     - -59.6
     - -23.5
     - -8.3
   * - endpoints missing setup
     - 954
     - 40
     - 5
   * - setup TNS at SS (ns)
     - -23.55
     - -0.20
     - -0.029
   * - setup at TT, FF (ps)
     - +53, +109
     - +92, +145
     - +106, +160
   * - hold at FF (ps)
     - +9.4
     - +9.4
     - +8.1
   * - slew misses at SS (worst, ns)
     - 84 (0.387)
     - 79 (0.3995)
     - 73 (0.4088)
   * - cell area (um2)
     - 2,280.7
     - 2,242.8
     - 2,225.2

Every setup miss left is ``stall`` into a tile's pin, which the ECO's
repair could not mend. The own checks on this commit's views: four-state,
scan shift (32 chains, 27,564 flip-flops), utilization (62.76%) and Vt
shares pass; flat timing misses setup at SS by 39.2 ps (TNS -17.6 ns, the
eleventh run -114 ps), now on ``stall`` into the register-file entry gates
of the western tiles (``g_lane[8]``, ``g_lane[0]``), not into the column,
and meets it at TT (+90 ps) and FF (+144 ps); hold is met at every corner
(+4 ps at FF). The top's leakage-recovery ECO run was still going when this
record was written, so its figures for this commit are not given here.

Next
----

- ``stall`` to the tiles' pins: the tile pair buffers on the chain
  (``BUFx6f``) now end the worst path, since the column's later clock moved
  the top's mean. Sizing them, or a tile pair buffer nearer each pair's
  pins, is the next step; the tiles' clock (``TILE_CLOCK_LATE``) is the
  other lever, shared with the loop's two cycles.
- The loop class (``loop_mask`` into the spine, ``pk_shift`` into the tiles)
  stands at -35 to -87 ps before the ECO on every routed top, through
  placement's ``BUFx2`` and ``BUFx3`` on long wires. The ECO's repair has
  met it once (eleventh run, +4.1 ps) and missed it when it stopped on other
  paths first.
- Slew on the far mantissa segments: the spacing rule does not fit, so a
  second place for repeaters nearer the column is needed, inside the
  outline's goal.
