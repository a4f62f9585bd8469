Read return with cancels and two data nodes down
================================================

The two degraded read-return figures missed one beat per cycle in release 1.0 (1.053 with cancels
and 1.069 with two data nodes down, run RR0). This record gives the measuring window that the
specification now defines, the figures of the released RTL under it, and the changed rebuild path
that meets both goals. The three attempts of release 1.0 follow as they were written.

Sustained window
----------------

The old window ran from the 10th to the 40th completion of a phase of 64 reads. Thirty-two reads
take slots at once, so the supply ran dry at about the 32nd completion, and the last part of the
window counted cycles in which the bench had nothing left to offer (``rq_ready 1, 0 queued`` in the
trace below). The specification (section Measured figures) now defines every read figure as a
sustained rate: 240 reads a phase, 64 completions of warm-up (two turns of the 32 slots), a window of
the next 128 completions, and a bench failure when the request queue empties inside the window. The
old window is still printed as a note (``..._from_idle``), without a goal. The check was seen to
fail once: a copy of the bench with a supply of 192 reads ended in BENCH FAIL when its queue ran dry
at completion 174 of 192. The workload run now takes 2.6 s of simulation in place of 0.9 s (143,865
cycles), and all twelve runs 5.3 s.

Run RR4 is the corrected bench (b013c58) on the released RTL, and RR5 the same bench on the changed
RTL (99b953b), both with ``signoff run signoff/ece.toml --only lock,design,bench``. Every bench run
passes in both.

=============================================  ==============  ==============  ==============
figure                                         RR0 (old)       RR4             RR5
=============================================  ==============  ==============  ==============
read_cycles_per_beat                           1.000           1.000           1.000
read_cycles_per_beat_cancel                    1.053           1.012           1.000
read_cycles_per_beat_two_down                  1.069           1.003           1.000
cancel, from idle (note)                                       1.053           1.000
two down, from idle (note)                                     1.069           1.026
evict_cycles_per_page                          160             160             160
=============================================  ==============  ==============  ==============

From RR4::

    FIGURE read_cycles_per_beat_cancel 1.012
    note: read_cycles_per_beat_cancel window of 16704 cycles, 16513 net_rx beats, 0 cycles stalled by net_rx_ready, 191 without net_rx_valid
    FIGURE read_cycles_per_beat_two_down 1.003
    note: read_cycles_per_beat_two_down window of 16817 cycles, 16774 net_rx beats, 0 cycles stalled by net_rx_ready, 43 without net_rx_valid

Most of the old figures' loss was the drain at the end of a short supply, but the released RTL also
misses on its own (1.012 and 1.003), as the longer supply of RR0L had shown. The changed RTL meets
all three figures in the sustained window. From idle, two down still reads 1.026, because the first
32 pages of a phase close together and the solver works off that backlog at the rate that host_rd
leaves it (34 free cycles a page for 32 rebuilt beats).

Changed rebuild path
--------------------

The change carries RR3a into the design (99b953b, with the specification in 58d0bf0 and 7dbc087):

- a rebuild buffer of 64 beats with four page contexts,
- the closing packet's folded words handed straight to the solver when it can take the page, with
  that page's write-backs and its 16 row reads skipped, and the page offered as before otherwise,
- a handed-off page whose closing packet turns out short or long is failed, and its held beats are
  dropped, so none of them reaches host_rd,
- no reference across modules.

Synthesis gave 121,158 cells with a load multiplexer in front of every buffer flop (run S3). The
buffer's entries are now written through clock gates of their own, one for each half entry in each
decode slice on the ungated clock, which gives 88,865 cells and 32,126 registers (run S4, against
86,770 and 23,093 before). The layout of the changed RTL is in the record *Layout of the 64-beat
rebuild buffer*. The decode pipeline model covers the hand-off (record *Decode pipeline model with
the rebuild hand-off*), and the testbench has directed cases for it (``+test=protocol_model``,
``backpressure``, ``core_reset`` and ``read``).

Release 1.0 record
------------------


The specification holds read return to one net_rx beat per cycle also when cancels take effect and
when two data nodes are down. The bench's workload run measures 1.053 and 1.069 cycles a beat for
these two cases (run RR0, the tree of a8e72ea), against 1.000 when all ten splits return. We looked
for the cause and made three attempts on copies of the working tree. None of them reaches 1.000 on
both figures within the present rebuild storage, so the RTL, the Murphi models and the specification
are unchanged and both goals stay pending.

Cause
^^^^^

Every lost cycle in both windows is a cycle without net_rx_valid. net_rx_ready was never low::

    note: read_cycles_per_beat_cancel window of 3684 cycles, 3497 net_rx beats, 0 cycles stalled by net_rx_ready, 188 without net_rx_valid
    note: read_cycles_per_beat_two_down window of 3665 cycles, 3429 net_rx beats, 0 cycles stalled by net_rx_ready, 237 without net_rx_valid

With the bench's ``+trace`` the idle cycles show 26 to 31 slots held, every one of them with all ten
splits answered, and no read left to issue. One idle report in the cancel window came with 9 reads
still queued, the others with none::

    idle at 26749: 0 pending, 31 slots held, 31 of them fully answered, 0 waiting for a slot, rq_ready 0, 9 queued
    idle at 37156: 0 pending, 31 slots held, 31 of them fully answered, 0 waiting for a slot, rq_ready 1, 0 queued

The slots are held by complete pages waiting for the solver. Run RR0p repeats the workload run with
counters on the decode banks, the solver and host_rd, bound in through a copy of the testbench. It
gives the same four figures. Counted over the cycles of each window in which net_rx carried a beat:

==========================================================  ==========  ==========
count (bank 0 / bank 1 where two are given)                 cancel      two down
==========================================================  ==========  ==========
cycles with a net_rx beat                                   3,497       3,429
free bank cycles                                            265 / 265   233 / 233
solver rows read in them                                    177 / 184   183 / 182
free, buffer without room for a row                         46 / 35     30 / 36
free, no page taken (both contexts busy)                    26 / 26     14 / 8
free, the other bank's rows not yet done or granted         16 / 20     6 / 7
host_rd idle, buffer empty, solver waiting for a free bank  174         135
mean pages complete and waiting for the solver              22.6        22.5
==========================================================  ==========  ==========

The decode access budget gives each bank 10 free cycles in a page of 130 net_rx beats (eight in the
page's first admitted packet and one for each status) for the solver's 8 row reads. The 56 fold reads,
64 writes and 8 solver reads fill 128 of the 130. The free cycles come in runs of 16 during a first
packet, and such a run serves a whole page only when the rebuild buffer has room for 32 beats. The
buffer drains only in host_rd cycles that no pass-through beat takes, which come in runs of 16 during
parity packets, 34 of them a page for 32 rebuilt beats with two data splits missing. Packets arrive in
random order, so the 32-beat buffer is often full when bank cycles are free and empty when host_rd is
free. The solver reads in 79% (two down) to 68% (cancel) of the free bank cycles and falls behind.
Complete pages then hold up to 31 of the 32 slots, and the network is left with too few open pages to
send. The window ends at the 40th completion of a 64-read supply, so the bench spends the last
cycles of the window with every read answered and the solver draining its backlog.

A copy of the testbench with 300 reads in each of the two phases and a 200-completion window gives
1.009 and 1.005 on the unchanged RTL (run RR0L). The deficit is therefore a rate limit of the
rebuild path, made larger in the bench figure by the lag of completions behind answered pages.

Skipping the solver's reads when no data split is missing is already in the design (the tracker
sends such a page's record from its last write-back). It does not help here, because at most one
page in 45 qualifies with cancels and none with two data nodes down. Slot occupancy is what stops the
network, but the slots are held by pages that wait for bank cycles and buffer room, so the bank
schedule together with the buffer is the dominant cause.

Attempts
^^^^^^^^

All attempts ran only the workload run, seed 1, built as the sign-off command builds the bench, on
copies of the working tree with the change. RR0 is the sign-off command's run on the unchanged tree.
Runs marked L use the longer supply of RR0L.

======  ================================================================  =======  =======  ========
run     change                                                            read     cancel   two down
======  ================================================================  =======  =======  ========
RR0     none                                                              1.000    1.053    1.069
RR0L    none, 300 reads a phase                                           1.000    1.009    1.005
RR1     closing packet's folded syndromes straight to the solver          1.000    1.052    1.058
RR1L    as RR1, 300 reads a phase                                         1.000    1.014    1.003
RR2a    rebuild buffer of 64 beats, two pages                             1.000    1.044    1.055
RR2b    rebuild buffer of 64 beats, four pages                            1.000    1.028    1.051
RR2bL   as RR2b, 300 reads a phase                                        1.000    1.000    1.000
RR2c    four pages in the present 32-beat buffer                          1.000    1.049    1.073
RR2cL   as RR2c, 300 reads a phase                                        1.000    1.010    1.005
RR3a    RR1 with the buffer of RR2b                                       1.000    1.000    1.031
RR3aL   as RR3a, 300 reads a phase                                        1.000    1.000    1.000
RR3b    RR1 with a buffer of 128 beats, eight pages                       1.000    1.000    1.004
RR3bL   as RR3b, 300 reads a phase                                        1.000    1.000    1.000
======  ================================================================  =======  =======  ========

RR1 hands the eighth admission's folded syndromes to the solver. At the closing packet's first beat
the tracker knows the two missing splits, and the solver takes the page at once if it is idle, has a
free context and the buffer has room for 32 beats. Each row's syndromes are then taken from the read
data and the S2 word of the fold (outside the read-modify-write loop, which keeps its write-back), and
the page's beats are held in the buffer until the closing packet has ended at the right length. This
saves the 8 solver reads a bank for that page, and the 8 write-backs could be saved too. It takes two
down from 1.069 to 1.058 and leaves cancels at 1.052, and in the longer supply it is no better than
the unchanged design (1.014 and 1.003 against 1.009 and 1.005). Once a backlog has formed the solver
is rarely idle with an empty buffer, and a page that misses the hand-off falls back to row reads.
The version measured takes its signals across modules by hierarchical reference and does not drop
the beats of a page whose closing packet turns out short or long, so it is a measurement and not a
design.

RR2a and RR2b enlarge the rebuild buffer to 64 beats, first with the present two page contexts and
then with four. RR2c gives four contexts to the present 32-beat buffer and changes nothing, so the
storage is what counts. With 64 beats and four contexts the solver finds room often enough to hold
one beat a cycle in the longer supply (RR2bL), with 15 to 17 pages waiting for it on average. In the
bench window it still misses (1.028 and 1.051), because that many waiting pages put the completions
too far behind the answered pages for a 64-read supply. The buffer is 16 entries of 538 flops now
(8,608 flops), so 64 beats add 8,608 flops and their read multiplexer. From the flop count alone
that takes the 86,945 synthesized cells close to the ceiling of 100,000. No synthesis was run.

RR3a and RR3b combine the hand-off with the larger buffer. With 64 beats the cancel case reaches
1.000 in the bench window and two down 1.031. RR3b, with 128 beats and eight contexts (25,824 more
flops, far beyond the cell ceiling), keeps the waiting pages at 2 to 5 on average and still misses
two down in the bench window by 0.004. With two data nodes down host_rd has 34 free cycles a page for
32 rebuilt beats, so the rebuild path has 6% of headroom at best, and the backlog that forms when
the first 32 pages of a phase close together is worked off only slowly.

Run RR0
^^^^^^^

RR0 is the sign-off command's lock, design, bench, coverage, mutants and goals checks on the tree of
a8e72ea with this record added and the RTL unchanged::

    PASS  bench        16 of 16 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 332 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_read_cycles_per_beat_cancel: 1.053 (at most 1)
            fail bench_read_cycles_per_beat_two_down: 1.069 (at most 1)

Lines and branches are covered 100%, and mutants are caught 100% over all modules and 100% in the
control logic.

Not run or not checked
^^^^^^^^^^^^^^^^^^^^^^

- The eleven other bench runs, coverage, mutants and synthesis were not run on any attempt, and no
  attempt was carried into the RTL, the Murphi decode pipeline model or the specification.
- RR1, RR3a and RR3b leave out the drop of rebuilt beats after a closing packet of wrong length. The
  area of RR2a to RR3b is estimated from flop counts only.
- ``make model`` on the unchanged models passes: read protocol 79,156 states in 2 s, decode pipeline
  1,507,716 states in 128 s.
- The counters of RR0p classify a cycle by the first reason that applies, in the order of the table.
  They are not part of the testbench.
