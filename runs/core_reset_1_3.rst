Core reset benches on releases 1.2 and 1.3
==========================================

``make directed`` (``scripts/run_directed.sh``) was run on release 1.2's RTL
(commit ``b12381e``) and on release 1.3's. The benches and their cases are
described in the verification plan (Core reset benches). The whole script took
about 35 s.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Run
     - Release 1.2 RTL
     - RTL with the cut count
   * - Five cases, 10 runs
     - all fail
     - all pass
   * - Three single-cut cases
     - pass
     - pass
   * - ``SNAPSHOT`` write sweep
     - 27 of 401 points fail in each phase
     - 1,203 points pass
   * - Counter read sweep
     - 200 of 401 points fail in each phase
     - 1,203 points pass

On release 1.2 every case fails the same way, in the first event after the
cuts, because the block ends that event's candidate phase on a stale
``cand_tlast`` of the same parity::

   BENCH FAIL: trk_tvalid high outside the resolve phase (PHASE_CANDS, event 3, 1 cut events owed)

The ``SNAPSHOT`` write fails for setup edges 10.2 to 13.4 ns after the fall,
depending on the phase. The write ends with ``apb_pslverr`` after two wait
states, and the core takes the stale request once it is back::

   MISS snapshot phase 150 delay 11.0 ns: STATUS 0x00000007 once CORE_READY is back, then 0x00000006, 3 reads with SNAPSHOT_VALID, expected 0x2
   MISS snapshot phase 150 delay 11.0 ns: counter 0x100 read 0x00000010 apb_pslverr 0 before a new snapshot, expected 0 and 0

The counter read fails for setup edges from 2.9 to 3.5 ns up to 22.8 to
23.4 ns after the fall, depending on the phase, with a cleared word and no
error::

   MISS read phase 150 delay 3.5 ns: CYCLES read 0x00000000 apb_pslverr 0, expected 0x00000090 without an error or 0 with one

Both RTL versions answer at the same times. The APB side still answers as if
the core were running to an access whose setup edge comes up to about 23 ns
after ``core_rst_n`` falls. The table gives the setup edges for the phase of 150 ps; the other two phases
move every boundary 0.3 or 0.6 ns earlier.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setup edge after the fall
     - Counter read
     - ``SNAPSHOT`` write
   * - -10.0 to -6.6 ns
     - no error, no wait state
     - ``apb_pslverr`` after 4 wait states
   * - -6.5 to 3.4 ns
     - no error, no wait state
     - ``apb_pslverr`` after 3 wait states
   * - 3.5 to 13.4 ns
     - no error, no wait state
     - ``apb_pslverr`` after 2 wait states
   * - 13.5 to 23.4 ns
     - no error, no wait state
     - ``apb_pslverr`` after 1 wait state
   * - 23.5 to 30.0 ns
     - ``apb_pslverr``, no wait state
     - ``apb_pslverr``, no wait state

No ``SNAPSHOT`` write across a reset completed without an error in these
sweeps.
