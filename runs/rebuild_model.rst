Decode pipeline model with the rebuild hand-off
===============================================

The read rebuild path now hands a page's closing packet to the solver, and the solver has four
contexts and a rebuild buffer of 64 beats. We extended the decode pipeline model to check the
rules of the sections Solver and Rebuild buffer of the specification, and ``make model`` now runs
it twice, once with a core reset in every cycle of a hand-off. Run M1 is ``make model`` on the
tree of 972385a with two threads. M0 is the same command on 6fee1d9, before the change.

========================  =====================  =====================
model                     M0 (6fee1d9)           M1 (972385a)
========================  =====================  =====================
read protocol             79,156 states, 2 s     79,156 states, 2 s
decode pipeline           1,507,716 states,      1,461,816 states,
                          132 s                  104 s
decode pipeline, reset    not in the model       165,839 states, 3 s
all runs                  134 s                  109 s
========================  =====================  =====================

M1 took 128 s with the three builds. In the decode pipeline run, the search takes 36 s and the
liveness pass the rest, in 67 sweeps::

    Status:
    	No error found.
    	1461816 states, 10492210 rules fired in 104s.
    model: all models ran 109 s

Scaling
-------

The hand-off and the offer that waits for it only meet when three pages are in the solver's
reach: one that blocks a hand-off, one in the offer register and one that closes. With two slots
the model reached neither both contexts busy at a close nor an offer passed by a hand-off. A first
draft with three whole slots, with symmetry reduction and a ghost bit per slot that the model no
longer has, had not finished after 7.96 million states and 15 minutes, with 1.1 million states
still queued, so we stopped that run. The model therefore keeps two whole slots and a third page
that stands for the other slots and only takes the offer register, row reads, a context and buffer
room. With one or two data splits missing on that page the run took 2,501,158 states and 186 s.
With two missing only it takes 1,461,816 states, which leaves room for the reset run within five
minutes. The solver has two contexts and the buffer six beats, as the model's header and the
section Protocol models of the specification explain.

Counterexamples
---------------

The model passes with the rules as the RTL of 99b953b has them. Two probes on copies of the model
show that two of those rules are needed and are not written in the specification's Solver section:

- if the solver takes a rebuild offer whenever no rows of another page are left to read, it takes
  an offer while a page is held,
- if its readies are a copy of its state in the cycle before, it takes an offer in the cycle after
  a hand-off.

Either way the offered page's rows reach the buffer behind the held page, and the invariant "a held
page is the newest in the buffer" fails (14,355 and 455 states). The section Protocol models of the
specification now lists both as rules 16 and 17, and its section Counterexamples gives the bench
cases for them.

Seeded faults
-------------

Each probe changed a copy of the model at 972385a in one place and ran it alone. None is part of
``make model``.

==============================================================  ===============================================
fault                                                           result
==============================================================  ===============================================
held beats of a failed hand-off kept                            assertion: slot freed with rebuilt beats in
                                                                the solver
row of beat 15 in the product stage kept at the drop            assertion: rebuilt beats of a page without a
                                                                context
held beats sendable from the failing beat on                    assertion: rebuilt beat of a page that is not
                                                                complete
hand-off without the room condition                             invariant: buffer within its size
hand-off while rows of another page are left to read            assertion: hand-off row and read row meet at
                                                                the syndrome register
closing packet of a page handed off written back                assertion: page handed off writes back
page handed off also offered                                    invariant: a page handed off is never offered
offer taken in the cycle of a hand-off                          invariant: a held page is the newest in the
                                                                buffer
offer taken while a page is held                                the same invariant
readies copied from the cycle before                            the same invariant
core reset that keeps the product stage (reset run)             assertion: rebuilt beats of a page without a
                                                                context
release at t + 2 instead of t + 3                               only the cover "page rebuilt by hand-off" is
                                                                missed
==============================================================  ===============================================

The last fault is harmless in the model. The last row of the page still reaches the buffer after
the release and counts as released, so an earlier release changes nothing that the model checks.

``make model`` itself was seen to fail three ways: with a limit of 40 s it stopped the decode
pipeline run ("ran past the 40 s of the whole run"), with the fault "offer taken while a page is
held" it reported the failed run and its log, and with the CORE_RESET line changed the reset model
was not built. Before this change a failing or timed-out run gave only make's error, because the
Makefile's -e stopped the recipe before its message.

Not checked
-----------

- Four contexts, 64 beats, 16-beat packets and ten splits. A short closing packet of a page handed
  off fails in the model before any of its rows reaches the buffer, so only a long one drops held
  beats.
- The page that stands for the other slots is never handed off and never fails.
- The rule that a one-beat status-0 response raises no hand-off offer, since the model's one-beat
  packet stands for a 15-beat one and is admitted.
- That an offer is taken within a bound. The liveness property shows only that every page can end.
- The RTL. Its solver and tracker at 99b953b were read for rules 16 and 17 and follow both, but
  nothing was simulated here.
