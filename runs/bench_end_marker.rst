.. ============================================================================
.. bench_end_marker.rst: lost end marker found by the top-level bench
.. ============================================================================

=================================================
Run record: lost end marker in the hit queue
=================================================

The first run of the top-level bench on the complete RTL failed three of its
ten runs, all from one slice fault.

::

  backpressure: BENCH FAIL 6100.7 ns: descriptor seq 15 count 15 queues 015016c0,
                expected seq 15 count 13 queues 00501640
  host:         BENCH FAIL watchdog at 80001.0 ns in test host
  limits:       BENCH FAIL 12604.9 ns: descriptor seq 19 count 139 queues ffffffff,
                expected seq 19 count 3 queues 24000000

While a bank's hit queue is backed up, the end of an event is marked by a flag
on the newest queued entry instead of an entry of its own. An event with no hit
in that bank found the newest entry already ending the event before, and its own
flag was written over that one and lost. The bank's epoch then ran one event
behind, its matches went out with the wrong event, and at the end one end marker
was missing, so delivery waited for ever.

The fix in ``rtl/slice/hit_queue.sv`` records that the newest entry already
carries an end, and gives such an end an entry of its own. It costs one flop and
one gate, and at most one queue entry per 64-cycle sweep.

=====================  ============  ===========
Bench                  Before fix    After fix
=====================  ============  ===========
Top, ten runs          7 pass        10 pass
Slice, eleven runs     11 pass       11 pass
=====================  ============  ===========

The slice bench had not shown the fault, because none of its events without a
hit in one bank came while that bank's queue was backed up. Its ``backpressure``
run now has such events in both banks, with the match credit withheld and with
more than 64 hits per bank, and it fails on the old queue (``BENCH FAIL: cycle
14285: event 49: unexpected match of subscription 98``).
