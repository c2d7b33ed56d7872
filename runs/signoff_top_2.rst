Sign-off 2 of the top
=====================

The second whole run of ``rxcfg`` judged the top of commit ``2854913`` on the
fixed die, with its routed clock tree evened (run record Top layout 4), and the
partition's GDS and views that the partition's run 4 had passed. It took 48
minutes at 8 cores with ``--record``. Every check passed but one::

  PASS  slack        72 of 72 items passed
  PASS  mutants      2 of 2 items passed
          86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
          control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
  PASS  ir           3 of 3 items passed
  PASS  goals        6 of 6 items passed
  FAIL  levels       1 of 2 items passed
          fail pending/rxcfg_sc: nothing fails under the pending row rxcfg:levels:rxcfg_sc: remove the row
  SIGNOFF FAIL rxcfg (not signed off): 28 passed; failed: levels

The partition's item of ``levels`` passed, since its run 4 said PASS on the
same GDS and RTL. The failure is the pending row that had stood for it, which
was then removed. Nothing in the layout changed.

With the partition's run passed, the top's power and ir checks count its load
(36.98 mW from the partition's own workload run), so VDD_SC reads a real drop
for the first time.

======================= ======================== ======================== ==========
figure                  run 1                    run 2                    limit
======================= ======================== ======================== ==========
setup slack, SS         +0.075 ns                +0.057 ns                0
hold slack, FF          +0.016 ns                +0.017 ns                0
clock skew              22 ps                    23 ps
port skew               9 ps                     10 ps                    47.6 ps
clock latency           0.440 ns                 0.452 ns
power                   16.9 mW                  53.5 mW                  (workload)
IR drop VDD_AO          0.915%                   0.929%                   1.9%
IR drop VDD_SC          0% (no partition load)   0.888%                   1.9%
IR drop VSS             0.613%                   0.955%                   1.9%
branch coverage         99.6%                    99.7%
mutants caught          26 of 30                 26 of 30
======================= ======================== ======================== ==========

Power and drop rest on the memories' typical-only views and are estimates. The
top's surviving mutants are listed with their causes in the test plan, under
Surviving mutants.
