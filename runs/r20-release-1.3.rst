Run 20: release 1.3
===================

Run 20 is the release run of commit 9daaada, which is release 1.3: ECO 3 (spare cells, run 19) of release 1.2.
It is one invocation of ``make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit beside the project's workspace, with ``build`` linked to an empty folder, followed by ``signoff run --release`` on ECO 3's configuration and on releases 1.0 and 1.1.
The machine ran nothing else during the run.
The builds ran at 8 threads (``NUM_CORES``), the views at 4 (``VIEWS_CORES``), the sign-offs at 4 (``SIGNOFF_CORES``), and ``make -j2`` runs two recipes side by side, so that at most 14 threads ran at once.

From run 19's commit bbf4657 to 9daaada, ``rtl/``, ``tb/``, ``flow/``, ``eco/``, ``eco_flow/`` and ``formal/`` did not change; the Makefile changed by the top make's release views (9d7806e), ``scripts/`` by the spare check and the checks that leave the spares out, and the other commits add the sign-off configuration of ECO 3 and its recorded rows, ``views_eco3/``, tests, records and documents (``git diff --stat bbf4657 9daaada``).

make signoff
------------

``make -j2 signoff`` took 236 min (01:24 to 05:20), from the empty build to the end of the last sign-off.
The times below are from ``build/signoff_logs/steps.txt`` and from the dates of the files that each stage writes in the build.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0: synthesis to the final database (01:24 to 02:48; ``route.odb`` at 02:45), with ECO 1's patched copy and synthesis beside it
     - 84 min
   * - release 1.0's GDS and views (02:48 to 03:05), beside ECO 1's gate patch, placement and routing rounds
     - 17 min
   * - ECO 1: from release 1.0's final database to its own (02:48 to 03:37), then its GDS and views (to 03:55)
     - 67 min
   * - ECO 2: ``flow/vt_recover.tcl`` on ECO 1's final database, then extraction, ECO stage and final database (03:37 to 03:49), GDS and views (to 04:09)
     - 32 min
   * - ECO 3: the spare stage on ECO 2's final database (03:50 to 04:32; placement and baseline to 04:00, the rounds to 04:32), then extraction, ECO stage, final database (04:36), GDS (04:37) and views (to 04:53)
     - 63 min
   * - sign-offs and checks, each started once its build was done: release 1.0 at 101 min (checks ended at 121, sign-off at 129), ECO 1 at 156 (184, 187), ECO 2 at 187 (207, 215), ECO 3 at 209 (229, 236)
     - 135 min, beside the builds
   * - in all
     - 236 min

The longest chain is the four builds one after another and ECO 3's sign-off (84 + 49 + 13 + 42 + 21 + 27 min).
ECO 3's spare stage took 42 min here against 26 min alone in the workspace (run 19), since it ran beside ECO 1's views and sign-off; its rounds moved the same cells as in run 19 (``spare_rounds.txt`` equal byte for byte).
ECO 2's sign-off started 23 min after its views were done, because ``make -j2`` had both slots taken by ECO 3's spare stage and ECO 1's sign-off; it was not on the longest chain.
``signoff run --release`` on the three configurations then took 23 min (05:28 to 05:51), so the release run took 259 min (4.3 hours), within the 4.5 hours that the plan allows.

Results of make signoff
-----------------------

.. code-block:: text

   release: SIGNOFF PASS glasseye_chn: 29 passed; not applicable: frozen, antenna, levels, faults, record
   release: checks: 21 passed, 0 failed
   eco1: SIGNOFF PASS glasseye_chn_eco1: 30 passed; not applicable: antenna, levels, faults, record
   eco1: checks: 26 passed, 0 failed
   eco2: SIGNOFF OPEN glasseye_chn_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   eco2: checks: 25 passed, 0 failed
   eco3: SIGNOFF PASS glasseye_chn_eco3: 30 passed; not applicable: antenna, levels, faults, record
   eco3: checks: 31 passed, 0 failed

ECO 2's one open item is its leakage goal, as recorded in run 18 and listed in ``signoff/pending``; release 1.2 stays as recorded.
The four ``--record`` runs wrote 14 figures each to ``runs/signoff.csv``, whose content came out the same as the committed file's (``git status`` clean in the clone), and the row counts that ``scripts/signoff_all.sh`` compares before and after were 14 for each configuration (``record_rows_before.txt`` and ``record_rows_after.txt`` equal).

Rebuilt files
-------------

``cmp`` of the 45 view files under ``views/``, ``views_eco1/``, ``views_eco2/`` and ``views_eco3/`` (their README files aside) against the build found none that differs, and ``rebuilt`` passed 11, 11, 11 and 12 items.
The final DEFs have run 19's sums in the workspace: release 1.0 eee6057303f4..., ECO 1 d77eca8d461c..., ECO 2 6a6c31324921..., ECO 3 9918bb5bf2b2...; ECO 3's ``final.v`` is equal too (37569c985d89...).
The ``.odb`` files do not have the workspace's sums (release 1.0's final database 3e7b08640153 here, which is run 17's, against 42e1d06a6c08 in runs 18 and 19; ECO 3's 122f37f11393 against 65e464cd528f), as run 18 found before; the cause was not traced.
The GDS files are of equal size and differ in 1,696 bytes (release 1.0) and 1,768 bytes (ECO 3), the first at byte 16, which is in the library's date record; the other differing bytes were not decoded.

release sign-off
----------------

``signoff run --release`` was run on run 20's build from the clone at the same commit, each configuration at ``-j 5`` and with ``--out`` to a folder of its own, side by side (05:28 to 05:51):

.. code-block:: text

   signoff run signoff/glasseye_chn_eco3.toml -D build=build/glasseye_chn_eco3 -D eco1=build/glasseye_chn_eco1 -D eco2=build/glasseye_chn_eco2 --release -j 5 --out build/signoff/release_eco3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  frozen       16 of 16 items passed, 197 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS glasseye_chn_eco3: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/glasseye_chn_eco1.toml -D build=build/glasseye_chn_eco1 -D release=build/glasseye_chn --release -j 5 --out build/signoff/release_eco1
   SIGNOFF PASS glasseye_chn_eco1: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/glasseye_chn.toml -D build=build/glasseye_chn --release -j 5 --out build/signoff/release_glasseye_chn
   SIGNOFF PASS glasseye_chn: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt shows six of ECO 3's 31 checks; the other 25 passed as well.
ECO 3 passed every release bar from this checkout, with ``record`` matching 16 of 16 figures against ECO 3's committed rows (review row S5), so release 1.3 is **signed off** by SIGNOFF PASS.
Releases 1.0 and 1.1 passed every release bar from the same checkout, with ``record`` matching 16 of 16 figures in each, so both stay signed off.
ECO 2's configuration was not run with ``--release`` again: it fails on its open leakage goal, as run 18 shows, and release 1.2 stays as run 18 recorded it.

Figures of release 1.3
----------------------

From ECO 3's release sign-off (``build/signoff/release_eco3/report.json``), equal to run 19's recorded figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells added, removed, moved, resized; nets rerouted
     - (ECO 2: 0, 0, 0, 19,866; 0)
     - 836, 0, 0, 0; 88
   * - placed cells, cell area, utilization
     - 54,887
     - 55,723, 8,537.4 um2, 54.5%
   * - power in the workload at SS and 100 C
     - 57.277 mW
     - 57.296 mW (goal at most 57.313)
   * - leakage at SS and 100 C
     - 1.9189 mW
     - 1.9366 mW (goal at most 1.9549)
   * - setup, worst of both modes and every corner
     - +5.9 ps
     - +5.7 ps (goal at least +5.0)
   * - hold, worst of both modes and every corner
     - +1.9 ps
     - +1.7 ps (goal at least +1.6)
   * - router violations
     - 0
     - 0

The tables by region and kind, the plan, the rounds, timing at every mode and corner, the static drop and the frozen check's items are those of run 19, whose database this run rebuilt (:doc:`r19-eco3`).
