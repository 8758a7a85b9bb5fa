Run 18: release 1.2
===================

Run 18 is the release run of commit 15c4b54, which is release 1.2: ECO 2 (leakage recovery, run 16) of release 1.1.
It is one invocation of ``make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit beside the project's workspace, with ``build`` linked to an empty folder, followed by ``signoff run --release`` on all three configurations of its build.
The machine ran nothing else during ``make signoff``.
The sign-offs ran at 4 threads each (``SIGNOFF_CORES``, the default), the builds at 8 (``NUM_CORES``), and ``make -j2`` builds two stages side by side where they do not depend on each other.

From release 1.1's commit f2cd28e to 15c4b54, ``rtl/``, ``tb/``, ``flow/`` and ``eco/`` changed only by the files that ECO 2 adds (``flow/vt_recover.tcl``), ``eco_flow/`` by the header of ``cones.py`` and the new ``measure.tcl``, and the Makefile by ECO 2's targets, the side-by-side ``make signoff``, a rule naming the scan chain list that the tree stage writes, and order-only prerequisites for ``make -j2``; the other commits add ``signoff/glasseye_chn_eco2.toml``, ``views_eco2/``, scripts, tests and records (``git diff --stat f2cd28e 15c4b54``).

make signoff
------------

``make -j2 signoff`` took 188.8 min (14:40 to 17:49), from the empty build to the end of the last sign-off:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0: synthesis to the final database (14:40 to 16:00; detailed routing 59 min of it), with ECO 1's patched copy and synthesis beside it (14:40 to 14:42)
     - 80 min
   * - release 1.0's GDS and views (16:00 to 16:16), beside ECO 1's gate patch, placement and routing rounds
     - 16 min
   * - ECO 1: from release 1.0's final database to its own (16:00 to 16:48), then its GDS and views (to 17:03)
     - 63 min
   * - ECO 2: ``flow/vt_recover.tcl`` on ECO 1's final database (16:48 to 16:55), then extraction, ECO stage, final database (16:59), GDS and views (to 17:16), beside ECO 1's views
     - 28 min
   * - the three sign-offs side by side at 4 threads each, with the project's checks on the three builds beside them (17:16 to 17:49)
     - 33 min
   * - in all
     - 188.8 min

Within the last step (``build/signoff_logs/steps.txt``), the project's checks ended after 22 min (release 1.0), 27 min (ECO 1) and 22 min (ECO 2), and the sign-offs after 32, 33 and 33 min.
In run 17 the same sign-offs in turn at 8 threads took 13, 14 and 15 min, 42 min for the step; side by side at 4 threads the step took 33 min.
The whole run took 188.8 min against run 17's 195 min in two invocations (which shared the machine with other work) and run 15's 260.8 min for two configurations.

Results of make signoff
-----------------------

.. code-block:: text

   SIGNOFF PASS glasseye_chn: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS glasseye_chn_eco1: 30 passed; not applicable: antenna, levels, faults, record
   OPEN  goals        10 of 11 items passed, 0 s
   SIGNOFF OPEN glasseye_chn_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   release: checks: 17 passed, 0 failed
   eco1: checks: 22 passed, 0 failed
   eco2: checks: 21 passed, 0 failed

The one open item is ECO 2's goal ``leakage_power_mw`` (1.9189 mW against at most 1.3538), listed in ``signoff/pending``: the SRAM macros and the clock tree, which ECO 2 keeps as they are by its rules, leak 1.691 mW on their own (:doc:`r16-eco2`).
ECO 2's other ten goals passed: ``power_mw`` 57.277 (below release 1.1's 59.399), ``setup_slack_ns`` 0.005915 (at least 0.005), ``hold_slack_ns`` 0.001902 (at least 0.0016), ``cells_added``, ``cells_removed``, ``cells_moved`` and ``nets_rerouted`` 0, ``cells_resized`` 19,866 (at most 24,374), and the bench rate and die area; its ``frozen`` check passed 20 of 20 items.
``make signoff`` exits non-zero when any of the six fails; an OPEN verdict exits 0, so this run ended with exit code 0.

The three ``--record`` runs wrote their 14 figures each to ``runs/signoff.csv``, whose content came out the same as the committed file's, and the row count that ``scripts/signoff_all.sh`` compares before and after was the same for each configuration.
The figures are run 15's for release 1.0 and ECO 1 and run 16's for ECO 2: power 59.396, 59.399 and 57.277 mW; leakage 2.7076, 2.7077 and 1.9189 mW; setup +5.9, +5.7 and +5.9 ps; hold +1.6, +2.0 and +1.9 ps.

Rebuilt files
-------------

``rebuilt`` passed 11 of 11 items in each sign-off, and ``cmp`` of the 33 view files under ``views/``, ``views_eco1/`` and ``views_eco2/`` (their README files aside) against the build found none that differs.
ECO 1's final DEF (MD5 d77eca8d461c...) and ECO 2's (6a6c31324921...) have run 15's and run 17's sums, and ECO 2's stage again swapped 19,866 cells (setup 5.91 ps and hold 1.81 ps in its own session).
The ``.odb`` files themselves do not have run 17's sums on this machine, which is not run 17's (release 1.0's final database 42e1d06a6c08 here against 3e7b0864 there; ECO 1's routed database 85ed38288d92 against ebb06c1d; ECO 2's d682ab173bf7 against e1c427fa); ECO 1's and ECO 2's DEFs and every view written from the three are equal, and the cause of the byte difference was not traced.
Release 1.0's final DEF (eee6057303f4...) has no earlier sum in the records to compare with.

release sign-off
----------------

``signoff run --release`` was then run on run 18's build for each configuration, from the clone at the same commit, each at ``-j 5`` and with ``--out`` to a folder of its own, side by side (17:59 to 18:22):

.. code-block:: text

   signoff run signoff/glasseye_chn_eco2.toml -D build=build/glasseye_chn_eco2 -D eco1=build/glasseye_chn_eco1 --release -j 5 --out build/signoff/release_eco2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       20 of 20 items passed, 173 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail leakage_power_mw: 1.9189 (at most 1.3538) [open: best 1.9189 mW (run 16, attempt 3), ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL glasseye_chn_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

   signoff run signoff/glasseye_chn_eco1.toml -D build=build/glasseye_chn_eco1 -D release=build/glasseye_chn --release -j 5 --out build/signoff/release_eco1
   SIGNOFF PASS glasseye_chn_eco1: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/glasseye_chn.toml -D build=build/glasseye_chn --release -j 5 --out build/signoff/release_glasseye_chn
   SIGNOFF PASS glasseye_chn: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.0 and 1.1 passed every release bar from this checkout, with ``record`` matching 16 of 16 figures in each, so both stay signed off beside release 1.2.
ECO 2's configuration passed every check but its goals: the release bars allow no open item, so ``--release`` fails on the leakage goal that ``signoff/pending`` lists.
Release 1.2 is therefore ECO 2's best database (attempt 3 of run 16, rebuilt here) released with the leakage goal open, as the plan for ECO 2 provides when that goal is missed after three attempts; it is not signed off by a SIGNOFF PASS.

Figures of release 1.2
----------------------

From ECO 2's sign-off in this run (``build/signoff/glasseye_chn_eco2/report.json``), beside release 1.1's from the same run, which equal run 15's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power in the workload at SS and 100 C
     - 59.399 mW
     - 57.277 mW
   * - leakage at SS and 100 C
     - 2.7077 mW
     - 1.9189 mW (goal at most 1.3538, open)
   * - internal, switching, clock and macro power
     - 42.172, 6.319, 7.967 and 36.660 mW
     - 40.927, 6.231, 7.955 and 36.660 mW
   * - sequential and combinational power
     - 7.049 and 7.723 mW
     - 6.613 and 6.050 mW
   * - setup, worst of both modes and every corner
     - +5.7 ps (func SS)
     - +5.9 ps (func SS)
   * - hold, worst of both modes and every corner
     - +2.0 ps (func FF); shift +8.4 ps at FF
     - +1.9 ps (func FF); shift +12.9 ps at FF
   * - cells resized, added, removed, moved; nets rerouted
     - (ECO 1: 0, 66, 0, 0; 158)
     - 19,866, 0, 0, 0; 0

The tables by flavour, unit and slack, the worst paths and the static drop are those of run 16, whose database this run rebuilt (:doc:`r16-eco2`).
