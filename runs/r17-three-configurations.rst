Run 17: release 1.0, ECO 1 and ECO 2 from a clean clone, in two invocations
==============================================================================

Run 17 builds and signs off all three configurations in a fresh clone beside the workspace, with ``build`` linked to an empty folder, to time the run that release 1.2 needs and to check that ``make -j2`` and ``scripts/signoff_all.sh`` give the same databases and verdicts as before.
It is not release 1.2's run: the clone started at commit 0c2c0ff with ``make -j2 eco1-views NUM_CORES=8``, and was then pulled to commit 9c790e6 for ``make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record``.
Between the two commits no input of release 1.0's or ECO 1's stages changed, so the second invocation rebuilt none of them, but the two invocations are not one clean-checkout run of a single commit.
The workspace ran ECO 2's trials, its sign-off and a CI run on the same machine during the first two hours, so the times below are longer than on an idle machine.

Step times
----------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``make -j2 eco1-views``: release 1.0 from synthesis to its final database (04:57 to 06:08), with ECO 1's synthesis beside it; ECO 1's gate patch, placement, nine routing rounds, final database, GDS and views (06:09 to 07:02)
     - 125 min
   * - ``make -j2 signoff``: release 1.0's GDS and views, ECO 1's views again (``views`` always runs), and ECO 2's recovery, ECO stage, final database, GDS and views, side by side (07:02 to 07:30)
     - 28 min
   * - the three sign-offs in turn, at 8 threads, with the project's checks on the three builds beside them (07:30 to 08:12)
     - 42 min
   * - in all
     - 195 min

Within the last step, the sign-offs took 13 min (release 1.0), 14 min (ECO 1) and 15 min (ECO 2), and the project's checks ended after 16, 20 and 16 min (``build/signoff_logs/steps.txt``).
Run 15 took 260.8 min for two configurations with every step in turn.

Results
-------

.. code-block:: text

   SIGNOFF PASS glasseye_chn: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS glasseye_chn_eco1: 30 passed; not applicable: antenna, levels, faults, record
   OPEN  goals        10 of 11 items passed, 0 s
           fail leakage_power_mw: 1.9189 (at most 1.3538) [open: best 1.9189 mW (run 16, attempt 3), ...]
   SIGNOFF OPEN glasseye_chn_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   checks: 17 passed, 0 failed    (release 1.0)
   checks: 22 passed, 0 failed    (ECO 1)
   checks: 21 passed, 0 failed    (ECO 2)

Release 1.0's final database (MD5 3e7b0864...), ECO 1's routed database (ebb06c1d...) and final DEF (d77eca8d...), and ECO 2's routed database (e1c427fa...) and final DEF (6a6c3132...) are the workspace's, and the views under ``views/``, ``views_eco1/`` and ``views_eco2/`` were rebuilt byte for byte; ECO 2's stage swapped the same 19,866 cells as run 16.
Release 1.0's globally routed database again differs from the workspace's in its bytes alone, as in run 15.
The figures that the three ``--record`` runs wrote to ``runs/signoff.csv`` are the committed ones.

``signoff run signoff/glasseye_chn_eco2.toml --release -j 14`` on this build then gave SIGNOFF FAIL with 30 checks passed (``record`` matching among them) and the leakage goal failed, since the release bars allow no open item:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
           fail leakage_power_mw: 1.9189 (at most 1.3538) [open: ...]
   SIGNOFF FAIL glasseye_chn_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
