Slot release into an idle block
===============================

The bench's new slot-allocation check (``+test=read``, phase "every slot taken") found a hang in the
RTL of d6214ec. All 32 slots are taken and then released one by one while the block is otherwise
idle. The tracker's clock gate closes in the cycle after the release, before the free-slot choice
and the request credit have seen it, so ``rq_credit`` stays at 0 and host_rq is never taken again::

    completion for slot 31 accepted at cycle 20005, slot free at 20008,
    gate off from 20009 with rq_credit = 0, check fails at 20070

The same stale choice made five other runs take a higher slot than the lowest free one (for
example in ``protocol_model``, slot 1 taken at cycle 1961 while slot 0 had been free since 1957).
Six of the twelve bench runs failed on the unchanged RTL.

First fix: the registers on the free clock (L17)
-------------------------------------------------

The free-slot choice, the free counts and ``rq_credit`` (about 60 flops) were moved from the gated
clock to core_clk. The bench passed 16 of 16, with coverage 100% and every mutant caught (run fn2).
Layout L17 of that tree did not close:

- The new flops are sinks of the root net, so the tree builder put a leaf buffer
  (``clkbuf_leaf_0_core_clk``) between the root buffer and the clock root, and repair cloned the root
  buffer.
- The host port registers came out about 95 ps late against the mean arrival, and the port balancing
  lifted 571 of them, one by one, onto one net of their tree, which then drove 188 sinks at 148 ps
  of slew.
- Hold repair then padded the host input paths, and setup at global route fell to -66.2 ps::

      Error: route.tcl, 17 setup slack -66.2 ps at global route is below -40.0 ps,
      so detailed routing is not started
      u_host_port.ev_main[243]$_DFFE_PP_/D  -30.00 (VIOLATED)   (func_ss, before that repair)

Second fix: the gate held open for two edges (L18)
--------------------------------------------------

The registers stay on the gated clock. A two-bit count, ``release_settle``, is loaded with 2 by a
release and counts down on the gated clock, and the gate enable includes it, so the choice (one edge
after the release) and the credit (two edges after) are always updated. Only two flops and an OR
input to the gate enable are added. The bench passed 16 of 16 (run fn3), and with coverage and
mutants (run fn4, the tree of 2e0f1e0)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Layout L18 reached setup -9.9 ps at global route, against -5.4 ps for L16, and was routed. The port
balancing had again lifted 436 host port registers onto a few nets of their tree, and the routed
layout failed badly in one-corner sessions (``eco/timing.tcl``): setup -37.6 ps at SS, hold -96.6 ps,
and 275 ps of slew at ``u_host_port.ev_spare[186]$_DFFE_PP_/CLK``.

Lifting capped (L19)
--------------------

The balancing now lifts at most eight registers a call (``port_lift_limit``), since lifting a whole
late group overloads the net above it. L16 lifted none. Layout L19:

==========================  ==========  ==========  ==========
one-corner sessions, A0     SS          TT          FF
==========================  ==========  ==========  ==========
setup WNS, func (ps)        -5.7        +99.1       +144.6
setup WNS, shift (ps)       +519.2      +632.1      +692.5
hold WNS (ps)               +28.7       +20.0       +2.8
worst slew (ps)             124.1       108.0       101.9
==========================  ==========  ==========  ==========

The port registers still came out up to 42.6 ps from the mean arrival after global routing (limit
47 ps), the host port group being late. Hold repair therefore padded the host input paths at FF with
up to five buffers, which is what the worst setup path at SS now carries::

    host_ev_data[187] -> hold77333 -> hold77334 -> hold77335 -> input43168 -> hold83920
        -> _110419_ (AO32x1) -> hold77438 -> u_host_port.ev_spare[187]$_DFFE_PP_/D   -5.7 ps

The hold buffers are needed there (hold at FF is +22.6 ps on ``ev_main[187]`` with them), so the
cause is the late host port subtree. The delay buffer ahead of the host port's clock gate, which
gives the gate's enable from the pins its setup, makes that subtree later still, so the two cannot
both be met by moving the gate alone.

A last setup repair by sizing on the extracted wires (L20, a trial in the final stage) changed
nothing: the layout program took the repair back, since it ended worse than it began, and it was not
kept.

No delay buffer ahead of the gates (L21)
----------------------------------------

The flow put a delay buffer ahead of each clock gate whose enable comes from an input pin. It was
added when the host port's enable missed setup by 13.5 ps (layout L8), before each port group had a
reset stage of its own. On L19 that enable had +22.4 ps with a hold buffer of 40.9 ps on its path,
so the delay buffer was no longer needed, while it made the host port subtree later still. Layout
L21 drops it:

==========================  ==========  ==========  ==========
one-corner sessions, A0     SS          TT          FF
==========================  ==========  ==========  ==========
setup WNS, func (ps)        +1.9        +96.0       +143.6
setup WNS, shift (ps)       +521.9      +635.1      +694.3
hold WNS (ps)               +30.7       +12.8       +5.4
worst slew (ps)             130.0       110.7       102.6
==========================  ==========  ==========  ==========

The port registers sit within 22.2 ps of the mean arrival after global routing and none was lifted.
Setup at SS keeps only 1.9 ps, against 12.1 ps for L16 in the same sessions. L21 is the layout of
commit d9d5efb, on which the whole sign-off ran (run W5).
