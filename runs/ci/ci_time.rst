CI run time
===========

CI ran its steps one after another and took 28.2 min on a clean clone of
``147af16``. The sign-off function checks of the two levels (lock, design,
bench, coverage and mutants) took most of it, and the mutant check of the top
alone runs about 12 minutes. Synthesis, the slice through detailed
placement, the cell and floorplan checks, equivalence of the placed slice and
the two early sign-off runs together take a few minutes and use at most four
threads.

``make test`` now runs the same steps through a parallel make of four jobs
(``CI_JOBS``), with five sign-off threads for each level's function run
(``FUNCTION_CORES``). The function runs of both levels, synthesis and the
placed slice go side by side, and the critical path is the top's function
run. No step was dropped.

The first dry run of the parallel suite, on a clean clone of ``06f0d5e``,
failed on its first step, and make finished the jobs already started::

    make[1]: *** No rule to make target 'build/flow/dqe_slice/3_3_detail_place.def', needed by 'early-slice'.  Stop.

The DEF is written by the detailed placement stage beside its database, and
in a serial run it existed by the time the early run was reached. The early
run of the slice now depends on the database and reads the DEF beside it.

.. list-table::
   :header-rows: 1

   * - run
     - clean clone of
     - steps
     - time
     - result
   * - serial suite
     - ``147af16``
     - one after another
     - 28.2 min
     - pass
   * - parallel suite, first try
     - ``06f0d5e``
     - four jobs
     - 10.8 min (648 s) until the started jobs ended
     - fail, early-slice had no rule for the DEF
   * - parallel suite
     - ``05ef312``
     - four jobs
     - 12.6 min (757 s)
     - pass; top mutants 29 of 30 and 20 of 20, slice 28 of 30 and 20 of 20,
       top mutant check ended 754 s into its run
   * - parallel suite
     - ``f0dd73d``
     - four jobs
     - 10.8 min (648 s)
     - pass, beside a ``make signoff`` build at four threads

Both runs of the parallel suite shared the machine with a ``make signoff``
run of ten sign-off threads, so an unloaded machine should take less. The
runs were started as CI starts them, with ``.ci/run`` on a clean clone, an
empty home folder and only the tool paths set.
