Runs
====

Every run of the flow that decided something, in order. Timing is at SS with 5% OCV and 30 ps
uncertainty (hold at FF), from the flow's own reports unless the run is a sign-off run. From R26 on,
a row of the 1.125 GHz grade says so and is timed at 888 ps, from R30 on a row of the derivative
with two 256 x 128 SRAMs says so, and from R40 on a row of the rectangular derivative says so. The
other rows are the released layout at 941 ps. Cell area counts
standard cells without taps, fill and SRAMs. A dash means the stage was not reached or the figure
was not taken.

======  ==================================  =========  ===========  =========  =======  =======  ========  =====  ==========
run     what                                commit     stage        WNS (ps)   TNS      hold     overflow  DRC    area (um2)
======  ==================================  =========  ===========  =========  =======  =======  ========  =====  ==========
R1      trial synthesis, B = 8              7bb4232    synthesis    +1 (est.)  0        --       --        --     9,078
R2      placement, B = 8                    7bb4232    placed       +3.5       0        +3.1     --        --     --
R3      trial synthesis, B = 6              7bb4232    synthesis    +2 (est.)  0        --       --        --     7,809
R4      placement, B = 6                    9ba8813    placed       -2.2       -2.2     +3.8     --        --     8,736
R5      first routed pass, B = 6            9ba8813    routed       +28.9      0        +9.2     0         0      9,252
R6      first full sign-off run             86096c4    sign-off     +34.7      0        +9.0     0         0      9,252
R7      rebalanced refine path, sign-off    ef24195    sign-off     +37.1      0        +7.5     0         0      9,423
R8      sign-off from a clean checkout      1b5de1b    sign-off     +37.1      0        +7.5     0         0      9,423
R9      R8 again with the extended runs     3d5385f    sign-off     +37.1      0        +7.5     0         0      9,423
R10     pilot queue change, clean checkout  69fbdf1    sign-off     +45.9      0        +8.0     0         0      9,431
R11     53% outline, sized clock gates      1925486    sign-off     +46.2      0        +9.0     0         0      9,406
R12     release 1.0, clean checkout         d051a24    sign-off     +46.2      0        +9.0     0         0      9,406
R13     scan_en timed in shift, record      e137044    sign-off     +46.2      0        -6.7     0         0      9,406
R14     R13 with the shift reset entry      e479d57    sign-off     +46.2      0        -6.7     0         0      9,406
R15     release 1.0.1, clean checkout       22e0901    sign-off     +46.2      0        -6.7     0         0      9,406
R16     window ECO, both configurations     8c005b9    sign-off     +36.1      0        +9.0     0         0      9,440
R17     release 1.1, clean checkout         3cc8f0c    sign-off     +36.1      0        +9.0     0         0      9,440
R18     main after 1.1, clean checkout      35c8270    sign-off     +36.1      0        +9.0     0         0      9,440
R19     R18 with the ECO's equivalence      8c4e9b1    sign-off     +36.1      0        +9.0     0         0      9,440
R20     new base with spares, record        6110893    sign-off     +37.9      0        +8.4     0         0      9,562
R21     release 1.2, clean checkout         be8d762    sign-off     +37.9      0        +8.4     0         0      9,562
R22     power split of 1.2, estimates       8d704ef    R21 report   --         --       --       --        --     9,562
R23     power levers, clean checkout        d1ffae3    sign-off     +40.1      0        +6.8     0         0      9,387
R24     power levers, record                d7c31d2    sign-off     +40.1      0        +6.8     0         0      9,387
R25     release 1.3, clean checkout         5b99bae    sign-off     +40.1      0        +6.8     0         0      9,387
R26     1.3 timed at 888 ps, before Vt      aeb9aac    routed       -21.2      -556.2   +6.1     --        --     --
R27     grade 1g125, first sign-off         665c49c    sign-off     +24.7      0        +9.3     0         0      9,432
R28     grade 1g125, record, clean clone    14a6a67    sign-off     +24.7      0        +9.3     0         0      9,432
R29     release 1.4, clean checkout         b42ee00    sign-off     +40.1      0        +6.8     0         0      9,387
R29     release 1.4, grade 1g125            b42ee00    sign-off     +24.7      0        +9.3     0         0      9,432
R30     derivative 2x128, measurement       f9bd975    global rte   +15.6      0        +10.1    0         --     --
R31     derivative 2x128, first sign-off    f9bd975    sign-off     +32.7      0        +8.0     0         0      9,388
R32     derivative 2x128, record, clone     3420ea0    sign-off     +26.2      0        +9.5     0         0      9,450
R33     correlation of the three layouts    3420ea0    analysis     --         --       --       --         --     --
R34     release 1.5, clean checkout         e49f671    sign-off     +40.1      0        +6.8     0         0      9,387
R34     release 1.5, grade 1g125            e49f671    sign-off     +24.7      0        +9.3     0         0      9,432
R34     release 1.5, derivative 2x128       e49f671    sign-off     +26.2      0        +9.5     0         0      9,450
R35     derivative 2x128, refine list       d895724    sign-off     +30.5      0        +8.5     0         0      9,384
R36     derivative 2x128, record, D4        3c86f5c    sign-off     +32.0      0        +7.7     0         0      9,400
R37     ECO eco2, first sign-off            3c86f5c    sign-off     +40.1      0        +6.8     0         0      9,387
R38     ECO eco2, record, clone             3c86f5c    sign-off     +40.1      0        +6.8     0         0      9,387
R39     release 1.6, clean checkout         3c40a6c    sign-off     +40.1      0        +6.8     0         0      9,387
R39     release 1.6, grade 1g125            3c40a6c    sign-off     +24.7      0        +9.3     0         0      9,432
R39     release 1.6, derivative 2x128       3c40a6c    sign-off     +32.0      0        +7.7     0         0      9,400
R39     release 1.6, ECO eco2               3c40a6c    sign-off     +40.1      0        +6.8     0         0      9,387
R40     rectangle, cluster north-west       0e2eb4e    global rte   +18.9      --       --       0         --     --
R40     rectangle, cluster centred          0e2eb4e    global rte   +16.6      --       --       1         --     --
R41     rectangle, first sign-off           046c455    sign-off     +32.7      0        +6.2     0         0      9,440
R42     rectangle, record                   67f3c65    sign-off     +32.7      0        +6.2     0         0      9,440
R43     router rule check, five layouts     046c455    analysis     --         --       --       --        0      --
R44     release 1.7, clean checkout         db98335    sign-off     +40.1      0        +6.8     0         0      9,387
R44     release 1.7, grade 1g125            db98335    sign-off     +24.7      0        +9.3     0         0      9,432
R44     release 1.7, derivative 2x128       db98335    sign-off     +32.0      0        +7.7     0         0      9,400
R44     release 1.7, ECO eco2               db98335    sign-off     +40.1      0        +6.8     0         0      9,387
R44     release 1.7, rectangle              db98335    sign-off     +32.7      0        +6.2     0         0      9,440
R45     cell limit 50,000, lock and size    6c86e06    synthesis    --         --       --       --        --     --
R46     cell limit 50,000, clean checkout   6c86e06    sign-off     +40.1      0        +6.8     0         0      9,387
R46     cell limit 50,000, grade 1g125      6c86e06    sign-off     +24.7      0        +9.3     0         0      9,432
R46     cell limit 50,000, derivative       6c86e06    sign-off     +32.0      0        +7.7     0         0      9,400
R46     cell limit 50,000, ECO eco2         6c86e06    sign-off     +40.1      0        +6.8     0         0      9,387
R46     cell limit 50,000, rectangle        6c86e06    sign-off     +32.7      0        +6.2     0         0      9,440
======  ==================================  =========  ===========  =========  =======  =======  ========  =====  ==========

Records
-------

* R1 to R4: "Trial synthesis and placement"
* R5: "First routed pass"
* R6: "First full sign-off run"
* R7: "Rebalanced refine path, second sign-off run"
* R8 and R9: "Sign-off from a clean checkout"
* R10: "Pilot queue change, sign-off from a clean checkout"
* R11: "Outline at 53% starting utilization and sized clock gates, sign-off from a clean checkout"
* R12: "Release 1.0, sign-off and hand-off from a clean checkout"
* R13 and R14: "Hand-off corrections of release 1.0, sign-off from a clean checkout"
* R15: "Release 1.0.1, release run from a clean checkout"
* R16: "Release 1.1, functional ECO of the window on the released layout" (the row gives the ECO's
  database, and the released one gave R14's figures again)
* R17: "Release 1.1, release run from a clean checkout"
* R18: "Main after release 1.1, release run from a clean checkout, and the window proof"
* R19: "Release run of main with the ECO's equivalence check in the sign-off target"
* R20: "New base from the RTL of release 1.1, with spare cells, sign-off from a clean checkout"
* R21: "Release 1.2, release run from a clean checkout"
* R22: "Power split of release 1.2 and the estimates for release 1.3"
* R23: "First run with the power levers, sign-off from a clean checkout"
* R24: "Record run of the power levers from a clean checkout"
* R25: "Release 1.3, release run from a clean checkout"
* R26: "Measurement of release 1.3 at the 1.125 GHz grade's clock" (the grade's constraints on
  1.3's routed database before its Vt stage)
* R27: "First layout and sign-off of the 1.125 GHz grade"
* R28: "Record run of the 1.125 GHz grade from a clean checkout"
* R29: "Release 1.4, release run from a clean checkout" (both layouts)
* R30: "Measurement of the derivative before detailed routing" (its placed and globally routed
  databases against R29's)
* R31: "First layout and sign-off of the derivative with two 256 x 128 SRAMs"
* R32: "Record run of the derivative with two 256 x 128 SRAMs from a clean checkout"
* R33: "Timing and drop correlation of the three layouts" (at 3420ea0, with the correlation
  script's ``--endpoint`` option that landed in e49f671)
* R34: "Release 1.5, release run from a clean checkout" (three layouts)
* R35: "Measurement of the derivative's own refine-path registers and its first layout with them"
  (R32's database with the new list, then the first record run with 40 um leaf clusters)
* R36: "Record run of the derivative with its own refine-path registers" (with D4)
* R37: "First layout and sign-off of the metal-only ECO"
* R38: "Record run of the metal-only ECO"
* R39: "Release 1.6, release run from a clean checkout" (four layouts)
* R40: "Placement of the rectangular derivative with the SRAM cluster north-west or centred" (the
  route stage's worst slack on its own routes, repaired north-west and unrepaired centred, whose
  route stopped on one overflowing gcell)
* R41: "First sign-off of the rectangular derivative"
* R42: "Record run of the rectangular derivative"
* R43: "Router rule check of the five layouts" (the step on every routed database, and the trace of
  OpenROAD's markers on the released DEF)
* R44: "Release 1.7, release run from a clean checkout" (five layouts)
* R45: "Cell limit of 50,000" (sign-off's lock and size checks on the five configurations)
* R46: "Sign-off of the five layouts under the cell limit of 50,000" (clean checkout, release bars)

``runs/signoff.csv`` holds the main figures of the last ``--record`` run as the sign-off command
wrote them, and its ``record`` check holds later runs to them. It holds the rows of the five
configurations: ``cpr_slice`` from R24, ``cpr_slice_1g125`` from R28, ``cpr_slice_2x128`` from R36,
``cpr_slice_eco2`` from R38 and ``cpr_slice_rect`` from R42. The rows of the ECO's configuration
of release 1.1 (R16) were taken out before R24, since that configuration no longer exists. From R13
on, the hold column is the worst of both modes at any corner, since the shift mode times
``scan_en``. From R37 on, a row of the metal-only ECO says so.
