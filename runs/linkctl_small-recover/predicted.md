Swap round: engine_pass1_swap against pass1_swap1, predicted minus actual (ps)

| scene | checks moved | min | 0.1% | 1% | median | 99% | 99.9% | max |
|---|---|---|---|---|---|---|---|---|
| func_fast | 4182 | -19.43 | -19.39 | -19.03 | -0.05 | +0.68 | +1.13 | +1.56 |
| func_slow | 4245 | -36.55 | -36.49 | -35.92 | +0.23 | +3.58 | +6.33 | +10.71 |
| lowrate_fast | 4224 | -11.09 | -11.06 | -10.70 | -0.22 | +0.66 | +1.04 | +1.56 |
| lowrate_slow | 4300 | -20.28 | -20.22 | -19.64 | +0.35 | +3.56 | +6.33 | +10.71 |

Routed round: engine_pass1_physical against pass1_round1, predicted minus actual (ps)

| scene | checks moved | min | 0.1% | 1% | median | 99% | 99.9% | max |
|---|---|---|---|---|---|---|---|---|
| func_fast | 4708 | -19.55 | -19.47 | -19.04 | -0.06 | +2.93 | +5.43 | +10.50 |
| func_slow | 4885 | -37.46 | -36.71 | -36.00 | -0.41 | +3.08 | +10.87 | +22.58 |
| lowrate_fast | 4754 | -13.19 | -11.16 | -10.74 | -0.07 | +2.93 | +5.37 | +10.50 |
| lowrate_slow | 4919 | -21.19 | -20.44 | -19.74 | -0.24 | +3.08 | +10.90 | +22.58 |

Clock-pin arrivals after the reroute minus the start (ps)

| scene | clock pins | min | 0.1% | 1% | median | 99% | 99.9% | max |
|---|---|---|---|---|---|---|---|---|
| func_slow | 5328 | -0.64 | -0.62 | -0.41 | +0.15 | +0.39 | +0.42 | +0.43 |
| lowrate_slow | 5270 | -0.64 | -0.62 | -0.41 | +0.09 | +0.25 | +0.26 | +0.27 |
| func_fast | 5328 | -0.53 | -0.49 | -0.40 | +0.10 | +0.21 | +0.25 | +0.26 |
| lowrate_fast | 5270 | -0.53 | -0.49 | -0.40 | +0.05 | +0.15 | +0.17 | +0.17 |
