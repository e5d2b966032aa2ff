.. ============================================================================
.. rtl_freeze.rst: RTL freeze and the outlines it fixes
.. ============================================================================

======================
Run record: RTL freeze
======================

The RTL is frozen at commit 87fe029, the last commit that changed ``rtl/``. The
layouts of runs 6 to 9 are built from it. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its commit
message and in a run record here. The masked-equality change of the
specification (section 8) is such a change, planned as an ECO.

Coverage of the frozen RTL is checked in CI at every level (``signoff run
--only coverage``), against 90% of lines and branches, with no exclusion. The
figures below are from those runs on commit 8c78a2d.

=============  =================  =================  ==========
Level          Lines              Branches           Bench
=============  =================  =================  ==========
match_slice    100%               100%               slice bench
delivery       100% (235 of 235)  100% (82 of 82)    delivery bench
moat_egret     99.8%              99.0%              top bench
=============  =================  =================  ==========

The outlines follow from the starting utilization, standard-cell area after
scan insertion over the core less its macros, measured on the floorplan by
``scripts/layout_report.tcl`` with ``STAGE=start``.

=============  ====================  ====================  ============  ===========
Level          Die (um)              Core (um)             Utilization   Target
=============  ====================  ====================  ============  ===========
match_slice    155.520 x 82.080      152.928 x 77.760      53.8%         54%
delivery       31.536 x 218.160      28.944 x 213.840      51.0%         52%
moat_egret     444.960 x 222.480     442.368 x 218.160     \             2:1 outline
=============  ====================  ====================  ============  ===========

The top has no utilization target of its own. Its outline is set by two slice
rows, a 10.8 um channel and two 21.6 um rails, and by the 2:1 ratio.

Changes after the freeze
========================

Commit fe5fe78 changed RTL after the freeze, for a failing test. The top's
gate-level runs from random and all-ones start states (sign-off ``gatesim``
on the synthesized netlist) failed at 2.1 ns: the hit queue's, the event
FIFO's and the broadcast source's assertions fired on the first clock edge,
before the reset had reached them through its registers. Each assertion now
waits for a first reset (``reset_seen``), in code that synthesis does not
read (``ifndef SYNTHESIS``), so every level's netlist is unchanged. The same
commit makes the top bench drop a descriptor that the top offers on the
first edges of its power-up reset, before the reset holds. ``signoff run
signoff/moat_egret.toml --only gatesim`` then passed the ten runs on the
synthesized netlist (the final netlist of run 9 could not be read, see
``signoff/pending``).

The top's outline is unchanged, but its floorplan now leaves a strip of
rows 5.184 um wide east of delivery for the descriptor ports' buffers
(commit 866bd9a), so the west strip is 71.28 um wide.
