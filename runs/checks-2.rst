checks-2: the landing checks side by side
=========================================

``make check`` ran one level's bench, coverage and mutant runs after another
and took 2,348 to 2,422 s on a clean clone, twice the 20 minutes aimed at.
Each level's bench, coverage, mutant and early runs are now targets of their
own that make runs side by side (``CHECK_JOBS``, 5 by default), the mutant
runs first since they are the longest, each sign-off run on a fixed number
of cores (``SIGNOFF_CORES`` 2, ``MUTANTS_CORES`` 4) and with its own
``--out`` folder and log. The syntheses and the bank's placement, which
several parts read, are built first, and the two testbench builds of the
fault runs go side by side. No check was dropped, and a failure still fails
the run: each part prints one verdict line and, on a failure, the tail of
its log.

Run on a clean clone of commit f94ca00, with an empty HOME::

    HOME=/tmp/ci-home-empty CHECK_JOBS=4 .ci/run

.. code-block:: text

    PASS mutants-top in 571 s
    PASS test-model in 3 s: 55 passed in 2.54s
    gate check fails as it should with tests/cases/bank_no_clock.sdc: FAIL unconstrained endpoints
    gate check fails as it should with tests/cases/bank_unmatched.sdc: FAIL constraints that match nothing
    landing checks passed in 810 s

====================  ========  ========
Part                  Before    After
====================  ========  ========
bench, three levels   341 s     157 to 170 s each, side by side
coverage              361 s     200 to 212 s each, side by side
mutants               898 s     226, 256 and 571 s, side by side
early                 260 s     74 to 143 s each, side by side
whole                 2,348 s   810 s
====================  ========  ========

The before figures are the last clean clone of the old Makefile (checks of
commit 02468be). The run after shared the machine with the clean sign-off
run's layouts and with two sign-off runs of the top, so its parts ran
slower than on an idle machine, and the top's mutant run, the longest,
sets the whole. At four jobs it stays under the 20 minutes aimed at.

The top's mutant run here caught 18 of 20 control mutants: control mutant
90 survived, where the runs of mutants-5 counted it as hung (mutants-5).

The same command on a clean clone of commit 75a0d1f, with the check of
mutants-6, passed in 800 s while the clean sign-off run's DRC went on
beside it.
