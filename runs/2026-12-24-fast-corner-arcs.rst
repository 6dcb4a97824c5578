Fast-corner arcs of the XOR and XNOR cells
==========================================

At every stage the router warns, 146 times in a clean build, that the fast RVT library passes
by the A to Y arcs of ``XNOR2x1``, ``XNOR2x2``, ``XOR2x1`` and ``XOR2x2`` (STA-1122). The kit's
fast SIMPLE RVT library is a later release than the slow one and gives these cells an
unconditional non-unate arc from each input beside the two conditional ones. The flow reads
both corners in one session and links the slow library first, so the fast corner keeps only
the arcs that the slow cell has. The non-unate arc is the fastest of the three (7.4 ps against
14.3 ps for a rising A to a rising Y of ``XNOR2x1`` at the smallest load), and the B to Y
arcs are dropped the same way without a warning. Sign-off reads one corner at a time and times
all of them.

``make arc-gap`` times the hold of every endpoint at FF twice on the same routed database,
once with the libraries read as the flow reads them and once with the fast libraries alone,
and sorts every endpoint whose slack differs by the cause. On the release 1.1 databases with
sign-off's parasitics:

.. list-table:: endpoints whose fast-corner hold differs (ps, flow less single corner)
   :header-rows: 1

   * - level, cause
     - endpoints
     - worst slack, single corner
     - largest difference
   * - partition, through an A pin of those cells
     - 20
     - 70.4
     - +0.7
   * - partition, through a B pin
     - 33
     - 66.5
     - +2.7
   * - partition, from or to a port
     - 149
     - 14.9
     - +7.8 to -13.1
   * - top, through an A pin
     - 9
     - 38.0
     - +6.1
   * - top, through a B pin
     - 5
     - 42.4
     - +4.6
   * - top, from or to a port
     - 299
     - 12.8
     - +12.8 to -4.1

Most of the differences have nothing to do with the arcs. The port budgets take their
reference register from the clock arrivals of every corner in the session, so a session with
both corners picks another register than a session with one and shifts the input and output
delays by a constant for each group (121.8 ps against 114.5 ps at ``cand_data[33]``). The
partition holds 404 of the named cells in each copy and the top 130.

The flow reads more hold than sign-off at 131 partition endpoints and 184 top endpoints, by up
to 7.8 ps and 12.8 ps, more than the 0.9 ps and 3.1 ps between the flow's worst hold and
sign-off's from which the margins of release 1.1 were derived. Every one of these endpoints
keeps at least 14.9 ps in the partition and 12.8 ps at the top when read as sign-off reads
it, and each level's worst endpoint reads the same in both sessions, so release 1.1 is not
affected. A repair that leaves such an endpoint at its margin would fail at sign-off, which
is why the hold repair of release 1.2 runs in a session with the fast corner alone (run
record "Clock and hold repair of release 1.2"). ``make arc-gap`` fails when an endpoint meets
hold in the flow's reading and misses it in sign-off's, and it runs among the own checks on
both revisions.

The check was seen to fail on a missing fast library (``make fault-arc-gap``), and its
parser on a damaged warning, a damaged slack and a cut log.

Not checked
-----------

The ``scan_shift`` mode was not compared. The warning count differs between builds (150
lines in the clean build's logs, 90 in the working build's), because some stages read the
libraries more than once; it was not reconciled line by line.
