Record run of the metal-only ECO
================================

R38 is ``make signoff_layout ECO=eco2 SIGNOFF_ARGS=--record`` on a clone of 3c86f5c, whose build
folder held copies of R34's released build and of R37's ECO folder. Every stage of both said
"inputs unchanged, stage kept", so R38 signed off R37's database: the routed DEF's MD5 is
7a7de949b27cfc47b46e378d7bd8d3c6 and the LEF's the released 7e1c8f06ae770666c19877598f8bebeb. It ran
from 19:45 to 20:18 UTC, beside the derivative's record run R36, and ended with exit 0. It wrote the
ECO's rows into ``runs/signoff.csv``, and the power goal of 26.21 mW was set from it.

::

  PASS  frozen       11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS cpr_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are R37's: setup +40.1 ps at SS, hold +6.8 ps at FF in both modes, shift +706.5 ps,
26.207 mW on the workload at TT, 1.23% of drop, ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 10.

Own checks::

  scan shift: 9 of 9 chains traced, 11026 of 11026 scan flops, 1704 cycles a clock, 0 misses
  reset x on the netlist: 1000 core cycles, 16 ring cycles and 1 status capture checked, 34 words out, 0 unknown: ok
  layout figures: 8535 refine-path registers in build/flow_eco2/6_final.odb, 0 misses
  queue probe: 12 of 12 runs probed, 0 misses
  clock views: pass, 0 misses against build/flow/views
  re-cut masks: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  PASS  no kept layer differs

The scan chains keep the released lengths (1,315 to 1,448 flops on ``clk`` and 148 on
``ring_clk``). The power breakdown was written, and the strict equivalence stage kept the proof of the
stage run of 19:13 (R37), since its inputs were unchanged.
