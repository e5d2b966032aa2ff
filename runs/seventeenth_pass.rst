.. ============================================================================
.. seventeenth_pass.rst: run 29, the top's partition hold step on the hold path
.. ============================================================================

=====================================================================
Run 29: the top's partition hold step on the hold path, and hand-off
=====================================================================

Run 29 runs the top's ECO stage again with one change to its partition
hold step (``flow/scripts/hold_fix_top.tcl``), so that run 28's one flat
timing miss, hold at FF on delivery's ``match_credit`` of queue 0 into the
top relay's ``far_credit``, gets a delay cell. It also writes the hand-off
views, whose timing models are now written with the clock ports undriven.
The slice, the masked-equality ECO slice and delivery are run 28's layouts;
the top's stages up to detailed routing are run 28's.

The build folder began as a copy of run 28's. Stages ran again where their
inputs' content had changed. The views that the top is laid out on were
written again after ``abstract.tcl`` changed and are byte for byte run
28's, so no earlier stage of the top ran again. Threads were four per tool
throughout.

Before that run, a ``make`` in a clone still at commit 1ddfb5c, pointed at
the same build folder, ran the ECO stage once more with the earlier
``hold_fix_top.tcl`` (18 delay cells, as run 28). The run at commit
aa9e4f8 then ran the stage again from the routed database and wrote over
its output; every figure below is from that run.

1 Cause
=======

Run 28's one flat miss was hold at FF, -0.1 ps, from delivery's
``gen_queue[0].u_queue.match_credit`` into the top relay's
``u_match_relay0.far_credit``. The top read it at +20.2 ps with delivery's
fast view. ``hold_fix_top.tcl`` put its delay cells only on register data
pins and dropped every endpoint whose data pin had less setup than the
ECO's 40 ps margin. ``far_credit`` takes its data through an AND gate
(``_8148_``) with the synchronous reset, whose path from the reset register
leaves the data pin under that margin; the gate's input from
``match_credit`` had 625.3 ps of setup at SS in the top's timing.

The 20.3 ps between the view and flat timing was traced on run 28's
layout, in a scratch folder, with delivery's fast model written once more
with the SDC's driving cell left off ``core_clk``:

==============================================  ==========  ==========
Delivery's fast model                           as written  no driver
==============================================  ==========  ==========
``match_credit[0]`` clock-to-output, 1.44 fF     212.6 ps    197.8 ps
the same at SS                                  334.6 ps    293.7 ps
latest clock tree path at SS                    257.0 ps    216.2 ps
``far_credit`` hold at FF in the top's timing    +20.2 ps     +6.2 ps
==============================================  ==========  ==========

``abstract.tcl`` set ``set_drive 0`` on the clock port to drive it
ideally, but OpenSTA times a port from its driving cell wherever one is
set, so every model counted the SDC's BUFx4. Flat timing read -0.1 ps:
the model without the driver is still 6.3 ps above it. A slice's mean
clock tree path (the middle of its shortest and longest, which the top's
ECO balances on) reads 34.1 ps shorter at SS without the driver, and
delivery's 40.5 ps. The top's flat skew of run 28 (79.3 ps at SS) was
reached with the views as written; views without the driver would move
every partition later against the top's registers in the balance, so
the views that the top is laid out on were kept, and only the hand-off
models leave the driver out.

2 Changes
=========

=====================================  ============================================================  =======
File                                   Change                                                        Commit
=====================================  ============================================================  =======
``flow/scripts/hold_fix_top.tcl``      the delay cell on the hold path's nearest load pin            c44e728
                                       whose setup has room, not only the data pin
``flow/scripts/abstract.tcl``          ``CLOCK_DRIVE=ideal`` leaves the clock ports' driving         aa9e4f8
                                       cell out; the comment on ``set_drive`` mended
``flow/views.mk``, ``flow/eco.mk``     hand-off models from ``views_handoff``, one corner a          aa9e4f8
                                       session, for every level and the ECO slice
=====================================  ============================================================  =======

``hold_fix_top.tcl`` takes each register data pin under 28 ps of hold in
the top's timing whose worst hold path starts at a partition, and tries
the top-level load pins of that path from the register back: the first
whose setup keeps the ECO's margin after the smallest delay cell gets it,
grown a size at a time while the register's hold is short. A trial on a
scratch copy of run 28's ECO database placed 7 cells and routed them
without violations. The views that the top is laid out on, written again
after ``abstract.tcl`` changed, are byte for byte run 28's.

3 Results
=========

The top's ECO stage ended its second round with a worst hold of 16.0 ps
in its own timing, as in run 28. ``hold_fix_top.tcl`` placed 24 delay
cells (HB1 to HB4: 13, 9, 1, 1), routed without violations: run 28's 18
on the same data pins, and six on gate inputs:

==========================================  =================  ===================  ============
Register                                    Cell before        Hold, top's timing   Cell
==========================================  =================  ===================  ============
``u_match_relay0.far_credit``               ``_8148_/A``       +20.2 to +33.8 ps    HB3xp67
``u_match_relay1.far_credit``               ``_8131_/A``       +25.3 to +30.4 ps    HB2xp67
``u_match_relay0.near_valid``               ``_8143_/A``       +25.4 to +28.4 ps    HB2xp67
``u_match_relay1.near_end``                 ``_8128_/A``       +25.5 to +32.5 ps    HB1xp67
``u_match_relay1.near_valid``               ``_8127_/A``       +26.8 to +34.0 ps    HB1xp67
``u_cfg_relay.delivery_end_ready``          ``_8094_/A``       +25.2 to +31.5 ps    HB1xp67
==========================================  =================  ===================  ============

``signoff run signoff/moat_egret.toml -j 6 --record``: SIGNOFF PASS, 29
checks; setup +40.8 ps and hold +16.0 ps over every corner and mode,
201.8 mW, static IR drop 1.36% / 1.37% (VDD / VSS), DRC and LVS clean.
``signoff run signoff/moat_egret_eco.toml -j 3 --record``, the top with
the ECO slice: SIGNOFF PASS, 29 checks; setup +40.8 ps, hold +16.0 ps,
201.9 mW.

Flat timing (``make flat-sta``, ``scripts/flat_sta.tcl``), every check
passing:

==============================================  ========  ========
Figure                                          SS        FF
==============================================  ========  ========
setup, func                                     +3.3 ps   +145.3 ps
hold, func and shift                            +23.9 ps  +7.0 ps
``core_clk`` skew over all registers            79.3 ps   86.3 ps
input setup / hold from the neighbours' edge    +13.9 ps  +0.2 ps
output setup / hold from the neighbours' edge   +43.2 ps  +6.5 ps
with the four ECO slices: setup / hold          +3.8 ps   +7.0 ps
==============================================  ========  ========

The worst setup path is ``desc_ready`` into delivery's
``u_counters.desc_increment`` (+3.9 ps in run 28); the worst hold path at
FF is delivery's ``cfg_rdata[29]`` into ``u_cfg_relay``'s register.
``far_credit``'s path is not among the 20 worst hold paths that the run
lists.

4 Own checks
============

``make moat_egret-measure`` passes: the top's registers spread over 66.2 /
62.8 / 82.3 ps at SS / TT / FF (limit 100), its layout report passes with
13,101 cells and 6.6% SLVT cells, and scan shift passes through every
chain. ``make views eco-views`` wrote the hand-off views of every level,
of the ECO slice and of the top with the ECO slice, each passing its check
as it was written; delivery's fast model gives ``match_credit[0]`` 197.8 ps
at 1.44 fF, as the trial without the driver. ``make views-cases`` caught
each of its damaged copies.

5 Not done
==========

- The slice, delivery and the ECO slice were not signed off again: their
  layouts are run 28's, whose sign-offs stand.
- The views that the top is laid out and balanced on still count the
  SDC's driving cell on ``core_clk``; a balance on views without it was
  not tried.
- Delivery's starting utilization (50.99%) and the masked-equality ECO's
  repeatability stand as in run 28.
- The stages ran on a copy of run 28's build folder, not as one ``make -k
  signoff`` of a clean clone.
