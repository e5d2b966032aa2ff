.. ============================================================================
.. design_review.rst: review findings of the plan and their coverage
.. ============================================================================

==========================
Design review findings
==========================

The plan was reviewed before design work by readers who were given only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements gave findings R17 to R22. Two
later changes of the plan, the broadcast hold for a waiting table write and the
``core_clk`` tree balanced to the neighbours' 595 ps, were reviewed the same
way and gave R23 to R27, and a change of delivery's descriptor budgets and of
the ``core_rst_n`` pin's place gave R28 to R31. Each
finding below is a case that failed on the plan. The table gives its severity,
the change made to the specification, and the bench run or flow step that
covers it. Bench runs are named by their plusargs, with ``tb`` for the top-level
bench (``tb/moat_egret_tb.sv``) and ``slice`` for the slice bench
(``tb/match_slice_tb.sv``).

1 Findings
==========

The findings, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A scrubber pass in each 64-cycle event made 64.5 cycles per event, and an 80/48 bank split needs 80 bank cycles.
     - high
     - No scrubber. Each hit's write-back zeroes stale counts of its word, and a per-word age register makes a word unwritten for 128 to 256 events read as zero. The rate is specified for at most 64 hits per bank per event.
     - tb ``test=workload`` (``FIGURE event_cycles``), tb ``test=limits`` (skewed split), tb ``test=epoch`` and slice ``test=wrap`` (epoch wrap)
   * - R2
     - 64 hits of one bank in words 0 to 7 stall the sweep of a 16-entry hit queue until about cycle 106.
     - high
     - One hit queue per bank, written by up to 2 x LANES hits per cycle, sized for the case of R19.
     - slice ``test=burst``
   * - R3
     - A reset of one domain during a commit writes a cleared or half-old entry, or returns mixed read data with OKAY.
     - high
     - Staging and read-hold registers have no reset. A request seen by the core completes with its data. Each side waits for the other's handshake to be idle after its reset.
     - tb ``test=resets +seed=1`` (commit crossing), tb ``test=resets +seed=2 +crossing=read``; sign-off ``crossings`` of the top's final netlist (run 13), which holds the handshake's synchronizers and the qualified data to their structure
   * - R4
     - ``evt_ready`` stays high on the edge where a raw reset clears the FIFO, so a beat is counted and lost.
     - medium
     - Resets are asserted and released through synchronizers, and handshake outputs are inactive while the synchronized reset is active.
     - tb ``test=resets``
   * - R5
     - A target write applied at the head of the slice overtakes the last hits of the event before it, and its match is lost.
     - medium
     - Target writes travel through the bank's hit queue behind earlier hits. Hits never write a target.
     - slice ``test=target_order``, tb ``test=ordering``
   * - R6
     - A registered ``scan_en`` at a partition pin sits in a chain and ends shift early.
     - medium
     - ``scan_en`` and ``test_mode`` are not registered in any partition.
     - ``scripts/scan_shift.py`` on delivery's final netlist (4 chains of 644 pass, run 8). On the placed netlists of every level all 24 chains shifted at their stitched lengths, and the runs of the slice and top failed on a tie net that kept a scan output's name, which ``flow/scripts/final.tcl`` now renames. ``signoff run`` of delivery in ``shift`` passes (run 8).
   * - R7
     - A table write waiting in a slice holds back every slice's next event by about 12 cycles.
     - medium
     - Separate event and write credits, with a one-entry write slot per slice.
     - tb ``test=writes`` (``FIGURE event_cycles_with_writes``)
   * - R8
     - ``cfg_addr[9:0]`` cannot address 2,048 bitmaps, and a 32-bit bitmap write needs a read and a write.
     - medium
     - ``cfg_addr`` is 12 bits, and a bitmap write carries a whole 128-bit word.
     - tb ``test=host``
   * - R9
     - A bitmap change lands before the lookups of events broadcast earlier, which go to the new queue.
     - medium
     - A bitmap write carries the broadcast count at its commit and is applied after that event is merged.
     - tb ``test=backpressure``
   * - R10
     - A single match queue in arrival order sends an early match of N+1 before N's end marker.
     - medium
     - Matches leave the slice in event order, with the end marker between events.
     - slice ``test=event_order``, tb ``test=ordering``
   * - R11
     - The shift-mode setup uncertainty was stated at the functional value.
     - medium
     - 300 ps setup uncertainty in ``shift`` for both clocks, in the SDC and the locked limits.
     - ``signoff run --early`` at every level (sdc check)
   * - R12
     - Per-lane FIFOs with an arbiter let a hit of N+1 overtake a hit of N on one counter, losing N's match.
     - high
     - One hit queue per bank written in sweep order.
     - slice ``test=event_order``, tb ``test=ordering``
   * - R13
     - An acknowledge on broadcast credits makes an AHB commit wait without limit behind a full FIFO or a stopped DMA.
     - high
     - The core acknowledges when its holding register takes the entry, and a commit while it is full gets ERROR.
     - tb ``test=host``
   * - R14
     - A table write during the clear after reset is overwritten without an error.
     - medium
     - Table commits get ERROR until the clear has finished (STATUS.READY).
     - tb ``test=host``
   * - R15
     - The shipped SRAM models are a stub and an OR-write model.
     - medium
     - Own models in which a write replaces the word.
     - tb ``test=rewrite``
   * - R16
     - A 4-bit count wraps after 15 hits, giving a second match, and target 0 matches on the 16th hit.
     - medium
     - The count saturates at 15, and target 0 never matches.
     - slice ``test=wrap``, tb ``test=limits``
   * - R17
     - A bitmap write needs about 20 cycles on ``cfg_``, and the next event's first match can be looked up in the old bitmap before it arrives.
     - high
     - The top stops event broadcast before it sends a bitmap write and takes the stamp only once delivery holds the write, so no later event can overtake it.
     - tb ``test=host`` (a bitmap commit with the next event accepted right after it and waiting in the FIFO, checked against WRITE_POINT), tb ``test=backpressure``
   * - R18
     - A counter-target write restarts a word's age, so a count left 200 events earlier is read again when its epoch comes back and gives a false match.
     - high
     - A target write also zeroes the counts of all four counters of its word.
     - slice ``test=wrap``, tb ``test=epoch``
   * - R19
     - With 64-entry hit queues, 64 bank hits at the end of one event followed by 64 at the start of the next stall the sweep for about 49 cycles, or 88 cycles per event.
     - high
     - Each bank's hit queue is sized for two events' hits plus those in flight.
     - slice ``test=alternating``, tb ``test=ordering`` (``FIGURE alternating_event_cycles``)
   * - R20
     - A count read waits on ``cfg_`` behind a second bitmap write that delivery cannot take while ``desc_ready`` is low.
     - high
     - The top sends a bitmap write only after delivery reports its buffer free, so ``cfg_`` stays open for reads.
     - tb ``test=host``
   * - R21
     - An AHB write in the first cycle after ``fabric_rst_n`` rises is ignored with an OKAY response.
     - medium
     - Accesses made while the synchronized fabric reset is active get the two-cycle ERROR from a response state that the reset does not clear.
     - tb ``test=resets``
   * - R22
     - Masked equality was stated as ``(field AND upper) == (lower AND upper)``, so a value with bits outside the mask could hit.
     - medium
     - Op 3 is specified as ``(field AND upper) == lower``, with ``lower`` unmasked. Before the change op 3 never hits.
     - tb ``test=rewrite`` (op 3 predicates with a value inside and outside the mask never hit); the masked-equality test joins the change
   * - R23
     - Two bitmap commits on an idle feed. Read as "a stamp 0 events ahead waits for its event", the first write waits for event 0, which the broadcast holds behind the second write, and the engine hangs.
     - high
     - None in the design: delivery applies a write whose stamp is its next event sequence number as soon as every event before it is merged, so at once on an idle feed. Section 3.3 of the specification now says so.
     - tb ``test=workload`` (bitmap words committed back to back before any event), tb ``test=overtake``
   * - R24
     - The neighbours' arrival at FF taken as 595 ps scaled by the macro's own mean makes the FF port offset zero for any tree, so the FF port check cannot fail.
     - high
     - The FF arrival is taken within 5% either way of that figure and the ports are timed at both ends. The neighbours' FF arrival is still an assumption until integration gives it.
     - ``scripts/flat_sta.tcl`` at FF in func
   * - R25
     - The ports had no minimum delay, so a port hold check could credit up to the whole budget.
     - medium
     - Every port's minimum input and output delay is 0 ps, in the SDC and in the neighbour check.
     - sign-off ``slack`` (port hold at SS and FF), ``scripts/flat_sta.tcl`` neighbour hold rows
   * - R26
     - Port slack less the reference's offset from 595 ps at the late derate misses the neighbours' early edge in input hold and output setup (up to 2 x the offset short).
     - medium
     - The ports are timed on a virtual clock whose latency is the neighbours' arrival at 1.05 (late) and 0.95 (early).
     - ``scripts/flat_sta.tcl`` neighbour rows; ``tests/cases/measure_cases.tsv`` (a 2,000 ps margin fails)
   * - R27
     - With the mean balanced to 595 ps, insertion delay measured as the latest arrival exceeds 595 ps for any skew.
     - medium
     - The specification takes 595 ps as the arrival that the tree is balanced to, with the neighbours counted as sinks of the 100 ps flat skew. The latest arrival is reported only.
     - ``scripts/flat_sta.tcl`` neighbour skew row, ``scripts/clock_report.tcl``
   * - R28
     - Delivery's descriptor budget, 560 ps as first proposed, leaves no room for the top's AND gate on ``desc_valid``: a delivery that uses all of it reaches the pin 11.7 to 19.7 ps late at SS.
     - medium
     - The top's SDC times the event and descriptor outputs 80 ps beyond their budgets, from the reference register's late edge, so the top's own paths to the pins, the AND included, are repaired for the neighbours' early edge. Delivery's ``desc_valid`` leaves a register next to its pin.
     - ``scripts/flat_sta.tcl`` neighbour output rows (``desc_valid`` through the AND)
   * - R29
     - The integration guide still gave the descriptor port 500 ps outside and a minimum of 0 ps, and a delivery closed to it misses flat setup by 41.8 ps and FF hold by 16.2 ps.
     - medium
     - The guide's budget table and text follow specification section 3.4.
     - ``doc/integration.rst`` section 3.2
   * - R30
     - The descriptor budgets add up only while delivery's registers stay within about 18 ps of the neighbours' 595 ps at SS, and the plan sets no limit on that offset.
     - low
     - No limit is added. The flat timing times the descriptor ports from the neighbours' edge on the layout as built, which covers any offset.
     - ``scripts/flat_sta.tcl`` neighbour rows
   * - R31
     - If the ready register were high in reset, ``evt_ready`` would open on the synchronizer's release edge, one edge before the top's logic leaves reset, and a beat taken then would be lost.
     - medium
     - The ready register is cleared by the synchronized reset and stays low until the top's reset register has released and the tables are clear (specification section 2.1).
     - tb ``test=resets`` (a beat taken on the first two edges after release fails)
   * - R32
     - Eight match credits cover only eight matches in the 11-cycle credit loop through the top's relays, so a bank that completes its matches in consecutive cycles fills its match FIFO and stops, and the pairs that share a bitmap lookup drain at half rate.
     - high
     - Delivery's match queues have sixteen entries and return seven further credits once the table clear has ended, so each slice holds fifteen (specification section 2.3). The slice is unchanged.
     - tb ``test=bursts`` (rate over events 80 to 179 at most 64.0), delivery tb ``test=credits`` (window of fifteen)

2 Runs shown to fail without their fix
======================================

A run covers its finding fully only if it fails on a design without the fix.
This was shown for the following, on copies of the design with the fix taken
out:

- R4 and R21: with the reset gate on ``evt_ready`` or on ``desc_valid`` removed,
  tb ``test=resets`` fails ("event beat accepted on core edge 3 of reset",
  "descriptor taken on core edge 4 of reset").
- The hit queue's end marker (runs/bench_end_marker.rst): slice ``test=backpressure``
  and tb ``test=backpressure``, ``test=host`` and ``test=limits`` fail on the
  queue without it.
- R18 and R1 (word age): slice mutants that let one word escape its age, or
  restart it on a write of another word, fail slice ``test=wrap``.
- R32: with delivery's eight-entry queues, tb ``test=bursts`` reads 79.00
  cycles per event in each of its three placements, with both slice builds,
  and fails. Every delivery tb run fails on them (the slice models wait for
  seven credits that never come), and every run fails on a queue that
  returns eight.

For the other findings the runs were written to the failing cases of the plan
and pass on the design, but a version of the design without each fix was not
built and run, so it is not shown that they would fail.
