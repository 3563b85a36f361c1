#################################
03 Continuous-integration build
#################################

``.ci/run`` was run once from an empty HOME on a clean ``build/ci`` to time
``make ci`` against its 20-minute aim. The flow in that build places by
wirelength and repairs no setup, because none of its checks depends on
slack. It ended with::

    ci took 18 minutes
    4 passed, 0 failed

The time of each step is given in the following table.

=============================================== ========= ===================
Step                                            Minutes   Verdict
=============================================== ========= ===================
signoff lock, design and bench                  3.6       open: 4 of 11 runs
                                                          fail, on the
                                                          pending list
Synthesis                                       3.6       90,799 logic cells
Floorplan                                       1.7       52% utilization
First placement and chains                      1.9       24 chains of 933
                                                          and 934
Global placement, wirelength only               2.6       overflow 0.099
Legal placement                                 2.4       all gates passed
signoff run --early                             2.4       lock, placement,
                                                          constrained,
                                                          exceptions and sdc
                                                          pass
Floorplan check                                 0.8       all targets met
=============================================== ========= ===================

The RTL had changed since run 02 and was smaller: 90,799 logic cells, 22,415
flops and 14,122 um2 of standard cells, which gave a core of 101.412 by
406.080 um. Placed by wirelength, setup at SS was -1,400 ps, which says
nothing about the timed flow.

An earlier attempt ran the checks after the flow with make's usual
prerequisites, so that an RTL edit made during the run rebuilt the whole flow
a second time inside ``ci-early``. The early and floorplan checks now take
the database that ``ci-flow`` left (make's ``-o``) and never rebuild it.

Not run here: mutants, which join CI once the testbench passes, and the timed
placement, which only ``make place`` runs.

The same steps on commit ac6fe80 took 18 minutes. Every testbench run passed
there, and the only failure was the pending row that still listed the bench,
which was then removed::

    FAIL  bench        16 of 17 items passed, 236 s
            fail pending/*: nothing fails under the pending row dorab_ddc:bench: remove the row
    figures: bench_old_read_lines_per_cycle=1 bench_lockstep_cycles_per_codeword=4
             bench_old_read_latency=5 bench_lockstep_read_latency=11

Synthesis in that build gave 89,498 logic cells and 22,419 flops. A first
mutant run on the same RTL took 13 minutes on six threads and caught 23 of
the 30 mutants drawn over all modules (76.7% against 85%) and 17 of the 20 in
control logic (85% against 70%). The seven survivors of the first draw are
listed in signoff/pending, and mutants joined ``make ci`` from then on.
