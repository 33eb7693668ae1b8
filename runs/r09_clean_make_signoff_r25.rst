One make signoff of both releases from a clean checkout, run r25
================================================================

Run r25 is one ``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of db66d0f, beside the
specification's folder so that the lock check applies, with ``build/`` an empty folder outside the
clone. It rebuilt release 1.0 from the RTL (flow, placed-design checks, timing ECO), then ran
``scripts/signoff_releases.sh``: release 1.0's sign-off, own checks and release run at 4 threads,
beside release 1.1's functional ECO at 8 threads, then release 1.1's sign-off with its own checks
beside it and its release run. It started at 20:14 and ended at 02:16.

Verdicts
--------

.. list-table:: Verdicts of run r25
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - Flow, placed-design checks and timing ECO of release 1.0
     - make: FLOW CHECK PASS, ECO GDS written
     - 209
   * - Release 1.0 sign-off, 4 threads
     - SIGNOFF PASS chimaera_ecc: 29 passed (lock included); not applicable: frozen, rebuilt, levels, faults, record
     - 61
   * - Release 1.0 own checks
     - 6 passed, 0 failed (IR func VDD 18.74 / VSS 15.02 mV, shift 4.11 / 5.21 mV; hold buffers 3.39%)
     - 22
   * - Release 1.0 release run, 4 threads
     - SIGNOFF PASS chimaera_ecc: 30 passed (record included); not applicable: frozen, rebuilt, levels, faults
     - 70
   * - Release 1.1 functional ECO
     - edit -3.702 ns extracted, repair round +0.090 ns, sizing rounds copied, GDS written
     - 58
   * - Release 1.1 sign-off, 8 threads
     - SIGNOFF PASS chimaera_ecc_clear: 30 passed (lock, frozen and goals included); not applicable: rebuilt, levels, faults, record
     - 37
   * - Release 1.1 own checks, beside its sign-off
     - 6 passed, 0 failed (IR func VDD 18.74 / VSS 15.30 mV, shift 4.11 / 5.22 mV; hold buffers 3.38%)
     - 21
   * - Release 1.1 release run, 8 threads
     - SIGNOFF PASS chimaera_ecc_clear: 31 passed (record included); not applicable: rebuilt, levels, faults
     - 36

Sign-off's ``--record`` left ``runs/signoff.csv`` unchanged for both releases, so every recorded
figure of r23 and r24 came out again. The flow repeated r23 and r24 exactly at 8 threads: the ECO's
input read setup -2.730 ns (total -292.114 ns) and its rounds -0.088, +0.090, +0.090 and +0.090 ns
as in r23, and the functional ECO's edit read -3.702 ns extracted and its repair round +0.090 ns as
in r24. Release 1.0's sign-off figures (setup +0.090 ns func, hold +0.087 ns func and +0.051 ns
capture at fast, cell area 1,178,150 um2) equal r23's, and release 1.1's equal r24's.

Stage times
-----------

Taken from the logs' modification times, where a stage starts as the one before it ends, and from
the step lines of ``scripts/signoff_releases.sh``.

.. list-table:: Stage times of run r25 (minutes, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
     - r23
   * - Release 1.1's tree and synthesis, release 1.0's synthesis
     - 2.5
     - 1.0 (synthesis only)
   * - Floorplan
     - 1.1
     - 1.1
   * - Placement
     - 10.6
     - 11.3
   * - Clock tree stage
     - 37.1
     - 32.2
   * - Global route
     - 11.0
     - 10.1
   * - Detailed route
     - 55.1
     - 51.2
   * - Fill, final report and GDS
     - 6.4
     - 6.4
   * - Placed-design checks
     - 1.9
     - 1.6
   * - Timing ECO, extraction of the input
     - 1.5
     - 1.4
   * - Timing ECO, first round with its extraction
     - 48.2
     - 45.5
   * - Timing ECO, three later rounds with their extraction
     - 26.2
     - 24.6
   * - Timing ECO, extraction of the result, final report and GDS
     - 6.7
     - 7.4
   * - Release 1.0 sign-off, own checks and release run (4 threads)
     - 61, 22 and 70
     - 46, 19 and 51 (r24)
   * - Release 1.1 functional ECO, 8 threads
     - 58
     - 51 (r24)
   * - Release 1.1 sign-off (own checks beside it, 21) and release run
     - 37 and 36
     - 32 and 35 (r24)

The flow to GDS took 2 h 5 min and the timing ECO 83 min, as in r23 within 10%. The slower r22 to
r23 step therefore is the flow as committed, not a one-off of r23's machine; its cause was not looked
into. Every stage of ``scripts/signoff_releases.sh`` ran beside another, so its times are upper
bounds for a stage run alone.

Not run or not checked
----------------------

- ``make handoff`` was not run in r25; r24 built release 1.1's 22 views on the same layout.
- The stricter antenna deck was not run on r25's GDS. Both GDS files equal r23's (release 1.0) and
  r24's (release 1.1) in every record but the dates of the library and its cells: a digest of each
  file's records with those two record types left out was the same for the pair. The deck's results
  on r23's and r24's GDS (52 markers each, largest ratio 168.9) therefore stand for r25's.
