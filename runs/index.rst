Runs
====

One line for each run that decided something. Runs P1 to S2 were made on working trees between two
commits while the RTL was still moving for placed timing, so they name the commits on either side.
Setup and hold are at SS and FF, func mode, 5% OCV, 28 ps setup and 5 ps hold uncertainty, with ideal
clocks unless the stage says otherwise. "n/m" means the run did not measure the figure.

====  ========================  ==============  =========  =========  ========  ===========  =========  ==========  =========
Run   Commit                    Stage reached   WNS (ps)   TNS (ps)   Hold      Overflow     DRC        Area (um2)  Cells
====  ========================  ==============  =========  =========  ========  ===========  =========  ==========  =========
P1    e21dfc2 .. 90d1858        placement       -40.6      -303.6     -3.9      n/m          n/m        34,317      86,745
R1    90d1858 .. 759511c        placement       -127.9     -1,285     -7.4      n/m          n/m        35,129      88,523
R2    90d1858 .. 759511c        placement       -61.8      -1,147     -6.4      601 tracks   n/m        35,206      88,767
S1    90d1858 .. 759511c        placement       -64.5      -2,114     -7.8      n/m          n/m        34,916      85,571
S2    90d1858 .. 759511c        placement       -83.9      -604       -7.9      n/m          n/m        35,226      87,120
C1    af77bd8                   placement       -100.6     -892.7     -7.9      n/m          n/m        n/m         88,014
L1    e88181d .. 16e8670        route           +10.5      n/m        +10.4     0            0          36,584      87,120
L3    759511c .. 16e8670        route           +7.5       n/m        +5.4      0            0          36,471      n/m
L4    759511c .. 16e8670        route           +19.4      n/m        +3.4      0            0          35,955      n/m
L5    759511c .. 16e8670        global route    -37.4      n/m        +14.2     0            n/m        35,976      n/m
L6    759511c .. 16e8670        route, GDS      +7.1       n/m        +11.4     0            0          35,977      n/m
C2    d9fb455                   placement       -219.9     -2,240     -6.8      n/m          n/m        n/m         86,839
C3    fd2f283                   global route    -48.8      n/m        n/m       0            n/m        36,349      86,839
P4    b064495                   placement       -114.2     -2,081     -7.8      n/m          n/m        n/m         86,981
P5    8419830                   placement       -7.7       -17.2      n/m       n/m          n/m        n/m         87,301
L8    b064495 + new flow        route, GDS      -13.5      n/m        +12.3     0            0          36,290      86,981
L9    443b156                   route, GDS      +17.7      n/m        +6.0      0            0          36,282      87,301
L14   02c3e57                   route, GDS      +1.7       n/m        +8.3      0            0          36,386      86,945
L15   9674c95                   route, GDS      +13.2      n/m        +11.8     0            0          36,546      86,945
L16   a74f52f                   route, GDS      +12.1      n/m        +3.3      0            0          36,386      86,945
B1    4a9835e                   B0 ECO, GDS     +10.7      n/m        +6.2      0            0          36,459      86,945
L17   be898f1                   global route    -66.2      n/m        n/m       0            n/m        n/m         n/m
L18   2e0f1e0                   route, GDS      -37.6      n/m        -96.6     0            0          n/m         n/m
L19   28237d5                   route, GDS      -5.7       n/m        +2.8      0            0          n/m         n/m
L21   d9d5efb                   route, GDS      +1.9       n/m        +5.4      0            0          36,482      86,770
B4    abd5f51                   B0 ECO, GDS     +1.5       n/m        +1.0      0            0          36,572      86,770
L22   17e97b4                   route, GDS      +15.2      n/m        +13.0     0            0          36,426      86,770
B5    abd5f51, on L22           B0 ECO, GDS     +15.1      n/m        +8.7      0            0          36,519      86,770
P6    6fee1d9 + 64-beat buffer  placement       -132.6     n/m        n/m       n/m          n/m        n/m         119,759
P7    6fee1d9 + 64-beat buffer  global route    -10.3      n/m        n/m       0            n/m        41,245      88,096
S3    ae1d19f                   synthesis       n/m        n/m        n/m       n/m          n/m        n/m         121,158
L23   a2b9091 .. ba61933        global route    -42.6      n/m        +14.0     0            n/m        40,190      88,936
L24   a2b9091 .. ba61933        route           -5.6       n/m        +12.0     0            0          40,510      88,936
L25   a2b9091 .. ba61933        clock tree      -520.2     -113,524   n/m       n/m          n/m        n/m         88,936
S4    fcc7f2e                   synthesis       n/m        n/m        n/m       n/m          n/m        n/m         88,865
L26   fcc7f2e                   route           +22.1      n/m        +10.5     0            0          40,233      88,865
B6    fae3326, on L22           B0 ECO, GDS     +15.2      n/m        +8.0      0            0          n/m         86,770
B7a   2973c0e, on L26           B0 ECO          n/m        n/m        n/m       n/m          48         n/m         88,865
B7b   00bb0f8, on L26           B0 ECO, GDS     +22.1      n/m        +5.2      0            0          n/m         88,865
L27   227ed71                   route, GDS      +14.8      n/m        +9.0      0            0          40,467      88,865
B8    8908d21, on L27           B0 ECO          n/m        n/m        n/m       n/m          0          n/m         88,865
B9    6ddba09, on L27           B0 ECO, GDS     -18.1      n/m        +4.7      0            0          n/m         88,865
B10   0a9ef3d + sizing, on L27  B0 ECO, GDS     +11.3      n/m        +4.7      0            0          n/m         88,865
B11   7204cfd, on L27           B0 ECO, GDS     +8.8       n/m        +4.7      0            0          n/m         88,865
B12   48fc102, on L27           B0 ECO, GDS     +8.7       n/m        +4.7      0            0          n/m         88,865
L28   0a9ef3d + wire length     route           +18.6      n/m        +10.5     0            0          40,217      88,865
L29   0a9ef3d + encode gap      route           +18.3      n/m        +11.3     0            0          40,121      88,865
L30   0a9ef3d + channel fences  route, failed   -8.1 grt   n/m        n/m       0            8,641      40,528      88,865
L31a  2dca325 + derates         global route    +2.6       n/m        +14.0     0            n/m        40,215      88,865
L31b  0355311                   route, GDS      +8.8       n/m        +6.5      0            0          40,388      89,053
L31   986dcbe                   route, GDS      +9.0       n/m        +6.6      0            0          40,397      89,053
B13   986dcbe, on L31           B0 ECO, GDS     +9.5       n/m        +4.6      0            0          n/m         89,053
====  ========================  ==============  =========  =========  ========  ===========  =========  ==========  =========

Area is the placed standard-cell and macro area; cells are those of the synthesized netlist. C1 is
the flow part of CI run on a clean clone of its commit. L1 to L6 ran the layout stages after
placement on copies of the working tree of 16:01 (L1) and 16:28 (L3 to L6); their setup and hold
are the layout program's, on extracted parasitics after detailed routing and on estimates at
global route, and the DRC column gives the router's violations. C2 is CI on a clean clone of its
commit; its placement runs no timing repair, and its worst path (net_cmd_valid, gated by the core
reset synchronizer) is repaired in the clock-tree stage. C3 took C2's placement through the clock
tree and global route with the scripts of fd2f283. L8 to L15 are described in the record of the
closing pass; their area is the routed design area, and L14 is the layout of 02c3e57. P4 and P5
are the placements under L8 and L9, with no timing repair. L16 rebuilt L14 from the outline fixed
in the settings: every cell is in the same place (the ECO change check finds 0 moved). Its setup and
hold, and those of B1, are from ``eco/timing.tcl`` in one session per mode and corner, on the layout
program's extraction; B1's hold is under B0's 10 ps uncertainty. B1 is the B0 ECO on L16 (record
``eco_b0``). L17 to L21 are the layouts after the slot release fix (record ``slot_release``), with
setup and hold from one-corner sessions; L17 stopped at global route, L18 and L19 failed, L20 was a
trial of a last sizing repair that changed nothing. B4 is the ECO on L21, with B0's 10 ps hold uncertainty in its hold figure.
L22 is the layout after the port register and port buffer fixes (record ``port_closure``), and B5
the ECO on it that is delivered as B0; their setup and hold are from one-corner sessions
(``make eco-timing``), B5's hold under B0's 10 ps uncertainty. B6 is the ECO of fae3326 on L22, which repairs hold only at
ends that miss B0's uncertainty plus the margin (record ``eco_b0``); its setup and hold are from
``make eco-timing``, hold under B0's 10 ps. B7a, B7b and B8 are the ECO runs of release 1.1 (record ``release_1_1``): B7a stopped on 48 router
violations, B7b's hold is from ``make eco-timing`` under B0's 10 ps and its worst transition was
169.3 ps; B8 stopped after five rounds with 3 pins over 100 ps, and B9, the same script with
eight rounds that leaves the rest to sign-off, has the layout program's setup and hold under B0's
constraints and 4 pins over 100 ps. L27 is the layout of the packed buffer storage, with
the layout program's setup and hold. P6 to L26 are the layouts of the 64-beat rebuild buffer
(record ``rebuild_layout``): P6 and P7 on copies of 6fee1d9 with the buffer alone, L23 to L25 on
working copies between a2b9091 and ba61933, S3 and S4 the syntheses with and without load
multiplexers on the buffer; L25's setup and TNS are from its placement. Their setup and hold are the
layout program's, their area the design area of the last stage reached. The
overflow of R2 comes from a global-route probe outside the flow (601 tracks over the adjusted
capacity, every gcell with free tracks).

Function runs
-------------

====  ========================  =======================================================================
Run   Commit                    Result
====  ========================  =======================================================================
F1    e88181d .. 759511c        lock, design, bench and mutants pass; goals fail on the two extra read
                                figures (cancel 1.056, two data nodes down 1.08)
F2    759511c                   lock, design and bench pass; evict 160, read 1.000, cancel 1.057,
                                two down 1.073 cycles
C1    af77bd8                   CI on a clean clone: bench passes, mutants 25 of 30 (bar 26) fail
F3    a3b90c4                   design, bench, coverage (100% lines and branches), mutants (26 of 30,
                                19 of 20) pass; goals open: cancel 1.053, two down 1.069
C2    d9fb455                   CI on a clean clone passes (exit 0): function part as F3, then
                                synthesis, placement, equivalence, early sign-off, floorplan check
W1    759511c .. 16e8670        whole sign-off on the GDS of L4: see the record of the layout pass
F4    b064495                   bench, coverage and mutants (26 of 30, 19 of 20) pass; goals open
F5    8419830                   as F4, the same five survivors
P5x   8419830                   crossings alone on the placed netlist of P5: 7 of 7 pass
W2    443b156                   whole sign-off on L9: FAIL on exceptions (3 unmatched raw-reset
                                bounds), goals open, every other check passes
F6    5033dc8                   bench, coverage (100%) and mutants (30 of 30, 20 of 20) pass; goals
                                open: cancel 1.053, two down 1.069
C4    f179437                   CI on a clean clone with a bare environment passes (exit 0, 12 min)
W3    1ba8d11                   whole sign-off on L14: SIGNOFF OPEN, only the two read-return
                                goals fail (pending); setup +11.4 ps, hold +4.6 ps
C5    7d405db                   CI on a clean clone passes (exit 0, 12 min)
WB1   292547b                   whole sign-off of ece_b0 on B1: 28 checks pass, goals open as for A0,
                                record fails (no ece_b0 row yet); setup +8.2 ps, hold +8.8 ps with
                                10 ps uncertainty, worst slew 92.1 ps
RR0   a8e72ea                   read-return counts and three attempts on copies (record
                                ``read_return``): best 1.000 and 1.031, none meets both goals
fn2   be898f1                   bench 16 of 16, coverage 100%, mutants 100% with the bench's slot
                                checks (goals leave out: die area needs a layout)
fn3   2e0f1e0                   bench 16 of 16 with the two-edge gate hold in place of fn2's fix
fn4   2e0f1e0                   bench, coverage (100%) and mutants (100%, control 100%) pass
W4    e7ce986                   whole sign-off of A0 on L19, stopped after lvs: L19 misses setup
W5    d9d5efb                   whole sign-off of A0 on L21 from a clone: FAIL, 25 pass; port skew
                                50.7 ps (47.15) and one port without buffer fail, goals open; setup
                                +5.1 ps, hold +9.8 ps (record ``release_pass``)
WB4   abd5f51                   whole sign-off of B0 on B4 from the same clone: FAIL, 26 pass; the
                                same two items fail, goals open; setup +5.6 ps, hold +4.6 ps with
                                10 ps uncertainty, worst slew 91.9 ps
C6    b0bde70                   CI on a clean clone with an empty HOME passes (exit 0, 14 min)
q22   17e97b4                   slack, clocks and electrical on L22: slack passes (setup +13.8 ps,
                                hold +12.2 ps), port buffers pass; stopped before clocks ended
                                (record ``port_closure``)
W6    79c3afb                   whole sign-off of A0 on L22 from a clone: SIGNOFF OPEN, 27 pass, only
                                the two goals open; setup +13.8 ps, hold +12.2 ps, port skew
                                14.1 ps (record ``release_pass``)
WB6   79c3afb                   whole sign-off of B0 on B5, beside W6: SIGNOFF OPEN, 28 pass, only
                                the goals open; setup +13.3 ps, hold +8.3 ps with 10 ps uncertainty,
                                worst slew 92.8 ps
R1    a6af921                   make signoff with --release on a clean clone, build/ empty: rebuilt
                                A0 and B0 byte for byte as in W6; SIGNOFF FAIL, 28 pass, only the
                                two goals fail (record ``release_pass``)
RB1   a6af921                   --release on B0 beside R1: SIGNOFF FAIL, 29 pass, only the goals fail
C7    40765f4                   CI on a clean clone with an empty HOME passes (exit 0, 10 min)
M0    6fee1d9                   make model before the hand-off: read protocol 79,156 states in 2 s,
                                decode pipeline 1,507,716 states in 132 s
M1    972385a                   make model with the hand-off: read protocol 79,156 states in 2 s,
                                decode pipeline 1,461,816 in 104 s, with reset 165,839 in 3 s
RR4   b013c58                   sustained read window on the released RTL: read 1.000, cancel 1.012,
                                two down 1.003 (record ``read_return``)
RR5   93fa037                   the same bench on the changed RTL of 99b953b: 1.000, 1.000, 1.000,
                                evict 160; bench 16 of 16
Q1    a2b9091 .. ba61933        slack alone on L24: 44 of 45, setup -6.95 ps at the host port gate's
                                enable, hold +10.2 ps (record ``rebuild_layout``)
Q2    fcc7f2e                   slack, electrical and clocks on L26: slack 45 of 45 and electrical 13 of
                                13 pass; clocks stopped unfinished after 64 minutes to free memory for
                                the release run
C8    b233006                   CI on a clean clone with an empty HOME passes (exit 0, 19 min 40 s,
                                beside other runs): mutants 29 of 30 (one survivor, an equivalent
                                term), coverage 100%
xs1   6fee1d9, scratch copy     timing groups on B5 with 5 ps hold uncertainty in B0's constraints:
                                pass, so B0's old clock entry never bound (record ``eco_b0``)
xs2   3aa678a, scratch copy     early run with B0's clock limits first: sdc fails at 5 ps, so they bind
qa6   fae3326                   slack and electrical of A0 (L22) under B0's constraints: setup +13.8 ps,
                                hold +7.2 ps at FF, 21 pins over 100 ps (fails, as the ECO expects)
qb6   fae3326                   the eight timing checks of B0 on B6: all pass, setup +14.2 ps, hold
                                +7.1 ps at FF with 10 ps, worst slew 92.8 ps
vr1   e976c28                   views of L22 and B5 read back at SS and FF: within 1.4 ps of flat timing
                                (``doc/integration.rst``)
R11   2973c0e                   release call on a clean clone: A0 rebuilt as L26 byte for byte, B0 ECO
                                stopped (B7a), no sign-off ran (record ``release_1_1``)
R12   0b3b8d9                   release call on a clean clone: A0 as L26, whole sign-off of A0 with
                                the rtl check unable to read the buffer's storage; B0 stopped by hand
Q3    227ed71                   rtl, equiv, slack and electrical on L27: all pass, setup +14.1 ps, hold
                                +10.3 ps, worst slew 141.2 ps
vr2   227ed71                   views of L27's A0 read back at SS and FF: within 1.5 ps of flat timing
C9    dca4167                   CI on a clean clone with an empty HOME passes (exit 0, 20 min 50 s,
                                beside a whole sign-off and an ECO): mutants 30 of 30, coverage 100%
                                (record ``rebuild_model``)
R12   0b3b8d9                   (end) A0's run ended after 151 minutes: SIGNOFF FAIL on rtl, four
                                audit checks timed out at 60 minutes, record still of release 1.0
W7    0a9ef3d                   whole sign-off of A0 on L27 with --record, patience 3: SIGNOFF PASS,
                                28 pass, 171 minutes; setup +14.1 ps, hold +10.3 ps, slew 141.2 ps,
                                IR 2.41% / 2.39%; runs/signoff.csv renewed for ece
WB8   9a2ca06                   whole sign-off of B0 on B12 with --record, patience 3: SIGNOFF PASS,
                                29 pass, 181 minutes; setup +12.8 ps, hold +4.8 ps, slew 98.95 ps
                                (limit 100 ps); runs/signoff.csv renewed for ece_b0
vr3   9a2ca06                   views of B12's B0 read back at SS and FF: within 1.5 ps of flat timing
C10   5c00bf5                   CI on a clean clone with an empty HOME passes (24 min 2 s, beside two
                                whole sign-offs)
C12   24bbe68                   CI on a clean clone with an empty HOME passes (exit 0, 26 min, beside
                                a bench run and a layout); C11 on 186f3de has no result on record
F8    6ea7c10                   bench with the merged tests 16 of 16, coverage 100%, mutants 30 of 30
                                and 20 of 20 (record ``release_1_1``)
ms2   6ea7c10                   mutants with --seed 2: pass, 29 of 30 (one survivor, a clock gate's
                                enable that changes no port), 20 of 20
ms3   6ea7c10                   mutants with --seed 3: pass, 28 of 30 (the encode clock gate on the
                                inverted clock, and a test_mode selection input), 20 of 20
fn5   c5dc195                   bench with the eviction latency check: 16 of 16, coverage 100%, mutants
                                30 of 30 and 20 of 20 (record ``release_1_1``)
ms3b  c5dc195                   mutants with --seed 3 on fn5's tree: pass, 29 of 30 (the test_mode
                                selection input alone survives), 20 of 20
C13   d43fec4                   CI on a clean clone with an empty HOME passes (exit 0, 25 min, with
                                the latency check, beside a mutant draw for its first minutes)
R13   6ea7c10                   release call on a clean clone: A0 rebuilt as L27 byte for byte, B0
                                in the same ECO rounds as B12; SIGNOFF PASS ece under --release, 29 pass,
                                record 19 of 19; own checks pass (record ``release_1_1``)
RB13  6ea7c10                   B0's run in R13: 20 checks pass, then the kernel ended it for lack of
                                memory at 04:23 (47.5 GB in use); no verdict
R14   1b6bde3                   release call on a clean clone, nothing beside: A0 rebuilt as L27 and B0
                                as B12 byte for byte; SIGNOFF PASS ece (29 pass) and SIGNOFF PASS ece_b0
                                (30 pass) under --release, record 19 of 19 each; own checks pass;
                                190 minutes, memory peak 45.5 GB (record ``release_1_1``)
RB14  1b6bde3                   B0's run in R14: setup +12.8 ps, hold +4.8 ps (10 ps uncertainty),
                                slew 98.95 ps (limit 100 ps), bench and gate-level runs with the
                                eviction latency check
ms2b  1b6bde3                   mutants with --seed 2 on R14's tree: pass, 29 of 30 (the decode clock
                                gate's enable alone survives), 20 of 20
C14   db46fd6                   CI on a clean clone with an empty HOME, function checks beside the flow:
                                passes, exit 0, 19 min 53 s
tbx   86a1911                   the bench built with the sign-off's command lines in 2 min 19 s (was
                                about 16 minutes); its 12 runs print the same lines as 1b6bde3's bench
C15   86a1911                   CI on a clean clone with an empty HOME passes (exit 0, 8 min 0 s):
                                bench 16 of 16, coverage 100%, mutants 30 of 30 and 20 of 20
gA15  86a1911                   gate-level runs of A0 (R14's netlists) with the bench of 86a1911: 24 of
                                24 pass, 1056 s
gB15  86a1911                   gate-level runs of B0 (R14's netlists) with the bench of 86a1911: 24 of
                                24 pass, 1190 s
C16   84ff276                   CI on a clean clone with an empty HOME passes (exit 0, 6 min 52 s):
                                bench 16 of 16, coverage and mutants pass
R15   21b3405                   release call for B0 alone (--release) on a clean clone: A0 and B0 rebuilt
                                byte for byte as in R14; SIGNOFF PASS ece_b0, 30 passed, under B0's own
                                limits; setup +12.8 ps, hold +4.8 ps, slew 98.95 ps; own checks pass
                                (record ``release_1_1_1``)
xb0   21b3405                   electrical, slack and sdc of A0 (L27) under B0's own limits: FAIL, 36
                                pins over 100 ps at SS (worst 141.2 ps), hold +5.3 ps with 10 ps
                                (record ``release_1_1_1``)
fb1   b8883bc, patched copy     B1's lock, design, bench (16 of 16), coverage and mutants pass (record
                                ``eco_b1``)
pf1   b8883bc                   proof of the count's step and wrap by induction passes, the saturating
                                bad case fails
E1    B1, before 13996ba        B1 ECO with logic placed by averaging: 1,259 pins over 100 ps, setup
                                -835 ps; stopped
E2    B1, before 13996ba        B1 ECO, logic beside its loads: 1,636 cells, refused by its bound
E3    B1, before 13996ba        B1 ECO with B0 held during repair: 1,305 cells, setup -3.8 ps; stopped
E4    B1, before 13996ba        B1 ECO with the byte-wise count: setup -394.7 ps in round 1; stopped
E5    B1, before 13996ba        B1 ECO with leaves chosen by clock arrival: 1,230 cells, setup +3.9 ps;
                                its netlist has a loop, refused by the equivalence check
E6    13996ba                   B1 ECO on B12: 1,235 cells, largest move 0.864 um, setup +3.5 ps and
                                hold +3.1 ps (10 ps) in the layout program, no pin over 100 ps
eq1   13996ba, on E6            B1's final netlist proved equal to the patched RTL
ck1   13996ba, on E6            B1's own checks pass: 1,235 of 1,500 cells, hold buffers 6.00%, SLVT
                                5.2%, scan shift 16 chains, reset; each bad case refused
qb1f  de31f52, on E6            frozen against B0 passes, the 115 clock-tree sinks of the change
                                listed under except
vr4   3fa21aa, on E6            views of B1 read back at SS and FF: within 1.5 ps of flat timing
CB1   f99c583                   make b1 checks-b1 in a clone: B1's DEF and GDS equal E6's byte for
                                byte, every B1 check passes and refuses its bad case, exit 0 in 14 min
C17   7813615                   CI on a clean clone with an empty HOME passes (exit 0, 10 min 58 s,
                                beside B1's sign-off run): A0's bench, coverage and mutants, B1's bench
WE6   35015a5, on E6            whole sign-off of B1 on E6 with --record: SIGNOFF FAIL, 27 passed;
                                electrical (311 scan enable pins over 100 ps, 245 ps) and slack (hold
                                -3.1 ps in shift mode at 19 ends of the read word) fail; clock-pin slew
                                28.06 ps at TT, port spread 20.7 ps (record ``eco_b1``)
E7    e01e86d                   B1 ECO, make b1 checks-b1 in CB1's clone: 1,283 cells, largest move
                                0.756 um, setup +8.1 ps and hold +4.65 ps in the layout program; B1's
                                checks and equivalence pass, exit 0 in 11 min
qb7   e01e86d, on E7            frozen, electrical and slack of B1: pass; setup +13.9 ps, hold +2.3 ps
                                (shift) and +4.8 ps (func) at FF, worst slew 98.97 ps
qb7c  e01e86d, on E7            clocks, structure, equiv, rtl and crossings of B1 pass: clock-pin slew
                                28.1 ps at TT, port spread 20.4 ps
C18   e9957b8                   CI on a clean clone with an empty HOME passes (exit 0, 10 min 17 s,
                                beside two sign-off runs)
st1   2dca325 + new bench       bench with the two stray cases on release 1.1.1's RTL: both fail
                                (protocol, protocol_model), the other ten runs pass
st2   2dca325 + bench and RTL   the same with the RTL change: bench 16 of 16
f25   86106a1                   make function: bench 16 of 16, coverage 99.82% lines and 99.80%
                                branches, mutants 100% and 100%, read figures 160, 1.000 (three)
mc31  986dcbe, on L31           macro inputs in the layout program: hold +22.4 ps at FF with the
                                check derates (+27.4 without), setup +102.9 ps at SS (+107.9)
q31   986dcbe, on L31           slack and electrical pass: setup +8.8 ps, hold +11.1 ps, worst slew
                                143.5 ps; sdc ended by hand after 35 minutes, no result
qb13  986dcbe, on B13           slack and electrical of B0 pass: setup +8.6 ps, hold +6.1 ps
K31   986dcbe                   own checks of L31 and B13, B0's scan shift with its failing case
                                among them: all pass, exit 0
C19   86106a1                   CI on a clean clone with an empty HOME passes (exit 0, 8 min 25 s,
                                beside two sign-off groups)
R16   7d112e0                   release call on a clean clone, A0 and B0 together: L31 and B13 rebuilt
                                byte for byte; SIGNOFF PASS ece under --release (29 pass, record 19 of
                                19); B0's run ended by the kernel for lack of memory after 20 checks;
                                own checks pass (record ``release_1_2``)
vr5   19996bc, on L31 and B13   views of both levels read back at SS and FF: within 3.2 ps setup and
                                2.7 ps hold of flat timing
C20   2e1d46b                   CI on a clean clone with an empty HOME passes (exit 0, 9 min 40 s,
                                beside B0's sign-off)
R16b  7d112e0                   B0's whole sign-off alone with --release on R16's clone and build:
                                SIGNOFF PASS ece_b0, 30 pass, record 19 of 19; setup +8.6 ps, hold +6.1
                                ps, slew 98.39 ps, IR 2.16% / 2.06%
====  ========================  =======================================================================

The sign-off command writes `signoff.csv` in this folder when it runs with ``--record``; the file
holds the main figures of W7 (ece) and WB8 (ece_b0); later whole runs are held within 2% of them.

Records
-------

.. toctree::

   first_synthesis
   placement_first_pass
   function_first_pass
   layout_first_pass
   rtl_freeze
   closing_pass
   read_return
   eco_b0
   slot_release
   port_closure
   release_pass
   rebuild_model
   rebuild_layout
   release_1_1
   release_1_1_1
   eco_b1
   release_1_2
