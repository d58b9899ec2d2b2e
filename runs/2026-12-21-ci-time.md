# CI time

`bash .ci/run` ran on clean clones of main, with an empty build folder and
`make -j15 ci`. Every simulation in it uses the short second of 655,360
ticks.

| Commit | Result | Wall time | Machine |
| --- | --- | --- | --- |
| `d407893` | failed in `test-top` (the reset-tx miss did not fail its named check) | 784 s | place and route of four seeds beside it |
| `e8be720` | all stages passed | 689 s | other work beside it |
| `fbff8c0` | all stages passed | 591 s | place and route of four seeds beside it |

Synthesis of the whole design (about 8 min) and the top-level testbench
(about 4.5 min per forked case, run side by side) set the time. The time on
an idle machine was not measured.
