coverage-1: coverage of the RTL by the testbench
================================================

``signoff run --only coverage`` at every level, with the twelve runs as they
stood at commit b5c3f4a, after the tests for the bank and router survivors.

======  ===============  ===============  =============================
Level   Lines            Branches         Not reached
======  ===============  ===============  =============================
bank    100% (277/277)   100% (124/124)   -
router  100% (187/187)   100% (53/53)     -
top     98.9% (785/794)  98.3% (296/301)  nine lines of the APB slave's
                                          wait and error paths and five
                                          branches there
======  ===============  ===============  =============================

Every level passes the 90% bars with no exclusion. Coverage is not yet part
of the landing checks; it joins them at RTL freeze.
