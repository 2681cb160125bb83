Run 013, trial 3: the 1.1 GHz grade held to the 833 ps target
=============================================================

The first clean build of the release, from ed21fcc, gave ``SIGNOFF PASS
ipred_1200mhz`` with the figures of run 013. Sign-off of the same layout at
909 ps then failed two checks, which the run before it had not reached,
because ``make signoff`` stops at the first level that fails and that run
was made without ``--record``::

    FAIL  sdc          20 of 21 items passed
            fail target/clk: 0.909 ns (at most 0.833), the shortest period of any mode, against the design's target_ns
    FAIL  power        3 of 4 items passed
            fail period/clk: the workload test=workload runs clk at 0.833 ns, and the mode func signs it off at 0.909 ns
    ERROR ir           0 of 1 items passed

Both configurations read ``design.json``, whose core clock is 833 ps, so
the 909 ps grade was held to the 833 ps target and its workload ran at
833 ps. Every other check of the 909 ps level that had finished passed,
slack included. The run was stopped.

From 559afac the 909 ps level reads ``build/design_1100mhz.json``, which
``scripts/design_grade.py`` writes from ``design.json`` with the core clock
at 909 ps in ``make signoff``, so its target and its workload are those of
its grade.
