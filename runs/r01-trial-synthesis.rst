Trial synthesis and the choice of HB3_TAPS
==========================================

The first synthesis replaces the plan's cell estimate, and ``HB3_TAPS`` is then set within 43 to 63 to land nearest 50,000 placed cells.
We synthesized commit 933f28d twice with ``make synth`` (ORFS, read_slang, ``CORNER = WC``, LVT, RVT and SLVT, ``-noabc``, hierarchical), once with ``HB3_TAPS=55`` and once with ``HB3_TAPS=43``, in separate build folders.
The figures are Yosys's cell counts from ``synth_stat.txt``, macros counted as one cell each.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - 55 taps
     - 43 taps
   * - halfband 3
     - 15,000
     - 11,245
     - 10,060
   * - halfband 1
     - 8,000 with HB2
     - 3,362
     - 3,362
   * - halfband 2
     -
     - 5,438
     - 5,438
   * - drain, its own logic (the rotator and output queue come on top)
     - 3,500
     - 6,323
     - 6,323
   * - whole design
     - about 50,000
     - 53,683
     - 52,498

Both counts lie above the plan before the tree, repair and hold buffers are added, so the smallest accepted tap count lands nearest.
We set ``HB3_TAPS = 43`` in the RTL and in the bench's model (commit 933f28d).
Halfband 3 shrinks less than its tap count because its two multiply-accumulate units per rail stay, and only the delay line and the coefficient schedule follow the taps.
At 43 taps the last halfband's stopband is 56.8 dB against 72.5 dB at 55 (see the generated tables).

An earlier synthesis of commit 00da17a, whose parallel halfbands still had one coefficient tree per rail, counted 56,693 cells with 55 taps (HB1 4,557, HB2 7,197).
Sharing one tree between the rails, which the decimation rule allows because outputs are at least two inputs apart, saved about 3,000 cells.

Not measured: the placed count at each tap setting, since only the chosen setting was placed.
