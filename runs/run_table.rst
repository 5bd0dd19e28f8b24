Runs
====

One row for each stage that a run reached. Setup is at SS and hold at FF, both with the 5% derates,
10% on the SRAMs and the SDC's uncertainty; until the clock tree, hold is read with ideal clocks.
Wires are estimated from the placement up to the clock tree, from the global routes at global
route, and extracted by the derived rules after detailed routing. Overflow counts gcell edges over
the capacity that the layer adjustment leaves; DRC is the detailed router's count. Cells count
neither taps, fill nor macros, and area is cell area without the 9,021 um2 of the ten macros. The
SRAM figures rest on typical-only views, so all slacks are estimates.

==========================  ==============  =======  =======  ======  ========  ====  ======  =========
run                         stage           WNS ps   TNS ps   hold    overflow  DRC   cells   area um2
==========================  ==============  =======  =======  ======  ========  ====  ======  =========
trial layout                synthesis       0        0        --      --        --    45,684  6,941
trial layout                global place    -8.9     -28.6    -7.3    --        --    --      --
trial layout                place, repair   +41.1    0        --      --        --    53,560  8,620
trial layout                clock tree      +29.0    0        +10.1   --        --    56,756  --
trial layout                detailed route  +53.2    0        -6.7    1,570     0     56,756  --
trial layout                repair round    +53.2    0        +10.1   --        0     58,501  9,078
first full pass             synthesis       0        0        --      --        --    46,134  6,964
first full pass             global place    -245.2   -2,430   -4.5    --        --    --      --
first full pass             place, repair   +25.1    0        +20.1   --        --    54,058  8,642
first full pass             clock tree      +19.4    0        +10.0   --        --    58,147  9,070
first full pass             global route    +16.5    0        -11.9   0         --    58,147  --
first full pass             detailed route  +25.7    0        -7.9    --        0     58,147  --
first full pass             repair, fill    +25.6    0        +10.2   --        0     61,038  9,296
first full pass             final           +25.6    0        +10.2   --        0     61,038  9,296
first sign-off run          sign-off        +49      0        +12.5   --        87    61,038  9,296
power grid rework           place, repair   +31.0    0        --      0         --    54,415  8,687
second full pass            synthesis       +5       0        --      --        --    45,661  6,825
second full pass            global place    -36.4    -1,817   -4.5    --        --    --      --
second full pass            place, repair   +34.2    0        +9.6    --        --    53,943  8,662
second full pass            clock tree      +24.6    0        +10.0   --        --    58,815  9,184
second full pass            global route    +25.1    0        -6.5    1         --    58,815  --
second full pass            detailed route  +38.0    0        -6.7    --        0     58,815  --
second full pass            repair, fill    +37.8    0        +9.8    --        0     60,699  9,337
second sign-off run         sign-off        +49.2    0        +8.3    --        0     60,699  9,337
hold trial A                clock tree      +24.6    0        +3.6    --        --    58,497  9,164
hold trial A                global route    +20.7    0        -4.2    5         --    58,497  --
hold trial A                detailed route  +38.0    0        -8.4    --        0     58,497  --
hold trial A                repair, fill    +37.7    0        +5.4    --        0     59,927  9,282
hold trial A                sign-off slack  +49.0    0        +5.5    --        --    59,927  9,282
hold trial B                clock tree      +24.6    0        -37.6   --        --    54,557  8,846
hold trial B                global route    +27.0    0        -41.3   2         --    54,557  --
hold trial B                detailed route  +37.2    0        -38.5   --        0     54,557  --
hold trial B                repair, fill    +37.0    0        +6.8    --        0     59,242  9,224
hold trial B                sign-off slack  +47.5    0        +4.9    --        --    59,242  9,224
memory clock gates          global route    +18.3    0        --      16        --    --      --
memory clock gates          repair, fill    +28.3    0        +10.5   --        0     61,005  9,315
memories under feed column  global route    --       --       --      42        --    --      --
memories under feed column  repair, fill    +22.8    0        --      --        0     --      --
M6 and feed offset          global route    --       --       --      27        --    --      --
M6 and feed offset          repair, fill    +27.2    0        --      --        0     --      --
closure run                 place, repair   +34.3    0        --      --        --    --      --
closure run                 clock tree      +22.3    0        --      --        --    --      --
closure run                 global route    --       --       --      34        --    --      --
closure run                 detailed route  +33.0    0        --      --        0     --      --
closure run                 repair, fill    +32.7    0        +10.1   --        0     60,581  9,301
closure run                 sign-off        +40.4    0        +6.0    --        0     60,581  9,301
release 1.0                 sign-off        +40.4    0        +6.0    --        0     60,581  9,301
drop margin                 global route    --       --       --      20        --    --      --
drop margin                 repair, fill    +29.4    0        +9.9    --        0     61,068  --
release 1.1                 synthesis       +1       0        --      --        --    41,558  6,500
release 1.1                 global place    -113.9   -12,418  -4.5    --        --    --      --
release 1.1                 place, repair   +42.7    0        +19.1   --        --    49,689  8,360
release 1.1                 clock tree      +24.9    0        -32.4   --        --    50,879  8,528
release 1.1                 global route    +27.9    0        -43.8   56        --    50,879  --
release 1.1                 detailed route  +36.1    0        -42.2   --        0     50,879  --
release 1.1                 repair, fill    +35.9    0        +5.4    --        0     55,294  8,887
release 1.1                 hold trim       +35.9    0        +5.4    --        0     54,262  8,806
release 1.1                 sign-off        +45.4    0        +6.5    --        0     54,262  8,806
release 1.2 ECO             ECO stage       +35.9    0        +5.3    --        0     54,892  8,872
release 1.2 ECO             sign-off        +45.3    0        +6.5    --        0     54,892  8,872
release 1.3 trial 1         metal ECO       -142.5   -275.6   --      --        --    54,892  8,872
release 1.3 trial 2         metal ECO       +5.5     0        --      --        --    54,892  8,872
release 1.3 metal ECO       metal ECO       +27.3    0        +5.3    --        0     54,892  8,872
release 1.3 metal ECO       sign-off        +45.3    0        +6.5    --        0     54,892  8,872
release 1.4                 synthesis       +3       0        --      --        --    42,406  6,587
release 1.4                 global place    -56.1    -1,644   -4.6    --        --    --      --
release 1.4                 place, repair   +36.6    0        +17.9   --        --    50,949  8,483
release 1.4                 clock tree      +16.3    0        -45.5   --        --    52,329  8,696
release 1.4                 global route    +21.1    0        -53.3   48        --    52,329  --
release 1.4                 detailed route  +32.6    0        -49.2   --        0     52,329  --
release 1.4                 repair, fill    +43.0    0        +7.4    --        0     57,160  9,103
release 1.4                 hold trim       +42.8    0        +5.9    --        0     56,111  9,018
release 1.4                 sign-off        +43.0    0        +4.7    --        0     56,111  8,864
release 1.5                 synthesis       +1       0        --      --        --    42,838  6,734
release 1.5                 global place    -105.8   -14,405  -4.6    --        --    --      --
release 1.5                 place, repair   +23.1    0        +8.3    --        --    51,055  8,524
release 1.5                 clock tree      +22.8    0        -37.7   --        --    52,489  8,819
release 1.5                 global route    -3.9     -3.9     -42.6   72        --    52,489  --
release 1.5                 detailed route  +15.7    0        -38.2   --        0     52,489  --
release 1.5                 repair, fill    +40.2    0        +6.6    --        0     56,656  9,159
release 1.5                 hold trim       +44.0    0        +4.3    --        0     55,591  9,077
release 1.5                 sign-off        +46.2    0        +5.6    --        0     55,591  8,924
release 1.6                 synthesis       +3       0        --      --        --    42,862  6,750
release 1.6                 global place    -51.6    -1,309   -4.5    --        --    --      --
release 1.6                 place, repair   +36.6    0        +19.7   --        --    50,758  8,523
release 1.6                 clock tree      +19.3    0        -35.4   --        --    52,355  8,746
release 1.6                 global route    +7.3     0        -32.1   129       --    52,355  --
release 1.6                 detailed route  +26.1    0        -30.4   --        0     52,355  --
release 1.6                 repair, fill    +41.4    0        +6.4    --        0     55,597  9,010
release 1.6                 hold trim       +42.7    0        +6.4    --        0     54,763  8,942
release 1.6                 sign-off        +50.8    0        +2.9    --        0     54,763  8,789
==========================  ==============  =======  =======  ======  ========  ====  ======  =========

Synthesis slack is the synthesis tool's own estimate of the layout. In the first full pass the
global placement carries the stitched scan chains before any buffering, so the chain ends that
drive scan_out across the die set its WNS; placement repair buffers them. Records:

- the trial: *Trial layout at 909 ps*,
- the first full pass: *First full pass to GDS*, and its sign-off run: *First whole sign-off run*
  (DRC there is the deck's count in 83 of 414 windows), with *Root column congestion*, *Scan chains*
  and *Clock tree* for the decisions it took.
- the power grid rework: *Power grid*. Its overflow is that of a global route of the placed
  database, before any clock tree.
- the second full pass and its sign-off run: *Second full pass and sign-off run* (DRC there counts
  the judged rules in 83 of 414 windows).
- the hold trials, rebuilt from the placement of the second full pass with other hold margins, and
  their sign-off slack checks: *Hold buffers by cause*.
- the layouts of the static drop closure (memory clock gates, memories under a feed column, M6 and
  feed offset) and the closure run, which rebuilt commit 83661a6 from a clean checkout: *Static drop
  closure* and *Closure run*.
- release 1.0, which rebuilt commit f47e778 from a clean checkout, reproduced the closure run's
  layout exactly (so its stage rows equal the closure run's) and ran ``make signoff`` and the release
  run on it: *Release 1.0*.
- the grid with the rail-end straps, built from synthesis to GDS on commit a1a2cb0 with the grid
  script changed, and its feed offset window: *Drop margin*. Only the power, ir, grid and DRC checks
  of the sign-off command ran on it.
- release 1.1, built from a clean checkout of commit ee0c0fd by ``make signoff``: *Release 1.1*. The
  clock stage repairs no hold any more, so its hold column is negative until the repair round. The
  clean checkout of commit 52a3db8 (tagged ``v1.1`` there, not in the repository) rebuilt the same layout byte for byte, so its
  stage rows equal these; its ``make signoff`` and release run are in the same record.
- release 1.2, the ECO on release 1.1's final database, built from a clean checkout of commit
  90e437f by ``make signoff``: *Release 1.2*. Its release 1.1 stages gave release 1.1's rows again
  (+35.9 ps at the final stage). The ECO stage row is read by the layout's own extraction after the
  route of the new cells, and its cells include the 550 spares.
- release 1.3, the metal-only ECO on release 1.2's final database: *Release 1.3*. The trial rows
  were run on release 1.2's database before the edit was committed and read by the layout's own
  extraction at the final stage; trial 1's WNS is the ``ch2_rsp_ready`` output. The metal ECO row
  comes from the clean checkout of commit b9014b8, whose release 1.1 and 1.2 stages gave their rows
  again, and its DRC is the router's check of the 29 windows around the new wires. DRC in the
  sign-off row counts the judged rules in the sampled windows of the main run.
- release 1.4, the whole flow on the mended RTL, built from a clean checkout of commit 5625ab8 by
  ``make signoff``: *Release 1.4*. Its repair round keeps 42 ps of setup in hand, and the hold trim
  stage also sets the top of the clk_core tree and repairs setup after it. The clock tree row counts
  the 550 spare cells.
- release 1.5, the whole flow on the mended RTL, built from a clean checkout of commit 07ded65 by
  ``make signoff``: *Release 1.5*. The clock stage sets the top of the clk_core tree before
  routing, and the hold trim stage no longer touches it.
- release 1.6, the whole flow on the mended RTL, built from a clean checkout of commit e4ac1cb by
  ``make signoff``: *Release 1.6*. The clock stage takes one buffer out of the top of the clk_core
  tree before it sets the top cells.
