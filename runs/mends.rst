Mends of the APB reset abort and the TAP update edge
====================================================

Two faults of the top's RTL, shared by releases 1.2, 2.0 and 2.1, and one
check of the first die's flow that could not fail. The RTL mends are
``eco/mends.patch``, applied on top of release 1.2's two patches to a copy
in ``build/mends/src`` (``make mends-sources``). Releases 2.0 and 2.1 build
their tops from that copy; their slices keep release 1.2's sources.
Releases 1.0 to 1.2 keep the faults. All runs below are from an empty build
folder on one machine, 2026-12-22.

A write pending over an APB reset
---------------------------------

The APB slave flags a write that a core reset ends only if its ownership
flag is set, so that a request left high at power-up ends without a flag.
The APB reset cleared that flag, while the request, by design, stays high
through it. A write started during MBIST, then an APB reset, then the core
reset that must follow MBIST, therefore ended with STATUS 0: busy fell and
no abort was reported, though no slice had written the entry. The mend keeps
the flag through the APB reset while the request is high. A request that
power-up leaves high still ends without the flag when the core reset ends
it while the APB reset lasts, which the bring-up notes now ask for (the APB
reset released no earlier than eight ``pclk`` cycles after the core reset is
sampled); nothing can tell such a request from a started write once the APB
reset is over.

``make sim-apb-reset-abort`` runs ten iterations drawn from seed 1: a write
started right after the MBIST start, during the March or after done, an APB
reset of one to three ``pclk`` edges that the write must outlive (STATUS
still 1, a staging write and a second TW_CMD refused), and a core reset of 1
to 30 cycles 50 to 250 ns later. The first iteration has no APB reset and is
the control.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Verdict
   * - ``sim-apb-reset-abort``
     - release 1.2's with the mends
     - ``ABORT PASS``: STATUS 2 after every core reset, 0 once bit 1 is
       cleared, and the write then goes through
   * - ``sim-apb-reset-abort-before``
     - release 1.2's
     - ``ABORT FAIL: iteration 2: STATUS 00000000 after the core reset,
       expected 2 (aborted, not busy) (9 errors)``; the control iteration
       passes

Seeds 2 to 30 also passed on the mended RTL and failed on release 1.2's.

The power-up case runs on the RTL only, because it forces the request and
its flag high by name before each of five bring-ups (seed 1):

.. list-table::
   :header-rows: 1

   * - Run
     - Bring-up
     - Verdict
   * - ``sim-apb-reset-abort-powerup``, mended RTL
     - ``apb_presetn`` released 10 to 19 ``pclk`` cycles after ``rst_n``
       is first sampled low
     - ``POWERUP PASS``: the core reset ended the request while the APB
       slave was still in reset, STATUS 0
   * - ``sim-apb-reset-abort-powerup-before``, release 1.2's RTL
     - the same
     - ``POWERUP PASS``
   * - ``sim-apb-reset-abort-powerup-short``, mended RTL
     - released one ``pclk`` cycle after
     - ``POWERUP FAIL: iteration 1: power-up bring-up: STATUS 00000002,
       expected 0 in bits 2:0 (5 errors)``, refused as it must be: the
       mend's limit, outside the documented bring-up

The MBIST start flag at Update-DR
---------------------------------

The TAP loaded the start flag, and the instruction register, at the rising
edge of ``tck`` that leaves Update-DR (Update-IR). IEEE 1149.1 latches a
data register's parallel output at the falling edge in Update-DR, after
which ``tck`` may stop low; MBIST then did not start until ``tck`` ran
again. Both registers now load at the falling edge in their Update state,
and Test-Logic-Reset sets them at its falling edge. The effect is on the
start time alone.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Verdict
   * - ``sim-tap-update``
     - release 1.2's with the mends
     - ``TAP UPDATE PASS``: ``dsc_ready`` low in all eight slices 7 core
       edges after the falling edge in Update-DR, with ``tck`` held low;
       the instruction register holds MBIST_CTRL 1 ns after the falling
       edge in Update-IR
   * - ``sim-tap-update-before``
     - release 1.2's
     - ``TAP UPDATE FAIL: dsc_ready[0] still high 300 core edges after the
       falling edge in Update-DR (10 errors)``

The locked top bench passes 17 of 17 runs on the mended RTL at 909 ps
(``signoff run signoff/ipp_top_compact.toml --only bench``, 143 s).

The first die's flat timing
---------------------------

``make flat`` ran the eight flat sessions and failed only when the timer
crashed or printed no summary. It never compared the WNS that it printed
with zero, and the release 1.0 chain of ``make signoff`` ran that bare
target; the release 2.0 run record called the step a pass. The target now
ends with the verdict that the other releases' flat steps use. Release
1.0's layouts, rebuilt here byte for byte (``make release-1.0-check``),
meet it::

   flat: func     slow  setup WNS     21.1 TNS        0.0  hold WNS     22.6 TNS        0.0 ps
   flat: func     fast  setup WNS    160.4 TNS        0.0  hold WNS     13.0 TNS        0.0 ps
   flat: shift    slow  setup WNS    692.0 TNS        0.0  hold WNS     22.6 TNS        0.0 ps
   flat: shift    fast  setup WNS    804.3 TNS        0.0  hold WNS     13.0 TNS        0.0 ps
   flat: capture  slow  setup WNS     21.1 TNS        0.0  hold WNS     22.6 TNS        0.0 ps
   flat: capture  fast  setup WNS    160.6 TNS        0.0  hold WNS     13.0 TNS        0.0 ps
   flat: mbist    slow  setup WNS     21.1 TNS        0.0  hold WNS     22.6 TNS        0.0 ps
   flat: mbist    fast  setup WNS    160.4 TNS        0.0  hold WNS     13.0 TNS        0.0 ps
   flat: PASS, setup and hold met in all 8 runs

Layouts with the mends
----------------------

Both tops were built again from the mended sources by their unchanged
flows (``make LEVEL=ipp_top VARIANT=compact eco`` and ``VARIANT=fast``,
about 10 minutes each at four threads), around slices rebuilt byte for byte
(release 2.0's against runs/release-2.0.sha256; release 2.1's slice passed
its whole run again with its recorded figures). Each top's whole run is in
its own record (runs/ipp_top_compact-2.rst, runs/ipp_top_fast-2.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's top
     - Release 2.1's top
   * - ECO session, setup and hold before and after repair (ps)
     - +11.0 and +1.6, left as they were; shift hold +1.6 to +17.3
     - -14.9 and +18.3 to +20.1 and +15.7; shift hold +7.0 to +18.3
   * - Flat timing, eight sessions (``make flat-compact``, ``flat-fast``)
     - PASS: setup +10.4 ps at SS, +655.1 ps in shift; hold +6.7 ps at SS,
       +4.1 ps at FF
     - PASS: setup +23.9 ps at SS (func, mbist), +4.2 ps (capture), +489.6
       ps in shift; hold +33.9 ps at SS, +14.2 ps at FF
   * - Netlist simulations (``make sim-compact``, ``sim-fast``)
     - PASS, with both mends' benches on the final netlists
     - PASS, the same at 833 ps
   * - Shift hold proof (``make proofs-compact``, ``proofs-fast``)
     - PASS, bad inputs refused
     - PASS, bad inputs refused
   * - Hand-off lists (``make handoff-compact``, ``handoff-fast``)
     - PASS once the committed spine pin list was written again from the
       new layout (``make spine-pins-compact``)
     - PASS, the same (``make spine-pins-fast``)
   * - Whole sign-off run
     - SIGNOFF PASS (ipp_top_compact-2)
     - SIGNOFF OPEN on the locked ``resets`` run, as before the mends
       (ipp_top_fast-2)

Rebuilt on another machine, with the release bars
--------------------------------------------------

The build folder was lost with its machine, and both grades were built
again from an empty folder on a new one, from commit ``db3ae3e`` with the
final simulation step of ``make signoff`` and the documents changed in the
checkout (2026-12-22, 10:04 to 11:16 UTC). Release 2.0's chain ran with the
release bars, release 2.1's without, as its top cannot pass them::

   make signoff-compact SIGNOFF_ARGS="--release -j 7"   (40 min 40 s)
   make signoff-fast SIGNOFF_ARGS="-j 7"                (52 min 25 s, beside it)

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Against the records
   * - Release 2.0 slice
     - ``SIGNOFF PASS ipp_slice_compact: 30 passed`` with the release bars;
       ``make release-2.0-slice-check`` OK
     - record 22 of 22; setup +12.391, hold +3.965 ps, as
       ipp_slice_compact-1
   * - Release 2.0 top
     - ``SIGNOFF PASS ipp_top_compact: 30 passed`` with the release bars
     - record 23 of 23; setup +17.728, hold +17.187 ps, 22,755 cells,
       553,358 um of wire, 278.69 mW, as ipp_top_compact-2
   * - Release 2.1 slice
     - ``SIGNOFF PASS ipp_slice_fast: 30 passed``
     - record 22 of 22; setup +13.982, hold +12.702 ps, as
       ipp_slice_fast-1
   * - Release 2.1 top
     - ``SIGNOFF OPEN ipp_top_fast (not signed off): 26 passed; open:
       bench, coverage, mutants, gatesim``, the pending items
     - record 23 of 23; setup +14.416, hold +15.222 ps, 22,240 cells,
       537,146 um of wire, 303.89 mW, as ipp_top_fast-2

Flat timing, the checks and their bad cases, the shift hold proofs, the
hand-off lists and, for release 2.1, the far ports, the routed 64-byte
stream and the power of the project's workloads passed in both chains.

Two more drc draws of each top (seeds 1 and 2, ``make drc-seeds-compact
CP_DRC_LEVELS=ipp_top_compact`` and ``make drc-seeds-fast
FT_DRC_LEVELS=ipp_top_fast``) passed with no violation beyond stock
markers. With the whole runs' draws they covered 361 of release 2.0's 1,012
top windows and 374 of release 2.1's (``scripts/drc_windows.py``,
runs/release-2.0-drc-top.txt and runs/release-2.1-drc-top.txt, written
again from these draws).

Not done
--------

- Releases 1.0 to 1.2 keep both faults; their layouts and checksums are as
  released. Release 2.0 as signed off at commit ``46f14a8`` keeps them too;
  ``make release-2.0-check`` holds its files only up to commit ``545afc7``.
- No release run of a clean clone was made since the mends; the release
  bars above ran on a rebuild of the working checkout.
