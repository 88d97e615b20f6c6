.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

Runs
====

Each run that decided something has a record beside this table. Slack is at
SS for setup and at FF for hold, in ps. Overflow is global-route overflow,
DRC the router's violation count. A dash means the stage was not reached.
Runs 03a, 04 and 07 were made with development copies of the scripts, so their
figures are not reproducible from one commit. Run 03b is the committed flow
of record 03, whose repair stage finished after that record was written.
Cell area includes macros at the engine and excludes fill at the tile.
Run 10's timing is that of its clock-tree stage; its global route stopped
on its overflow (GRT-0116). Run 11's timing is also that of its clock-tree
stage; its global route had no overflow and was stopped during hold repair.
Run 12 ran the tree stage alone in a clean clone of its commit, on run
11's earlier stages (record 11). Run 13 took run 12's stages as they were
and went on from global route; its timing is that of the routed database,
extracted at the start of its ECO stage, before repair. Run 14's ECO did
not end, so its final stage filled run 13's routed database; its figures
are those of the engine's sign-off (setup at SS, hold at FF, in the
functional mode), its DRC column the sign-off's DRC count. Run 15's figures are those of its
global route (start 15b, the resizer's estimate on placement parasitics);
it was not routed in detail.

===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========
No.  Run                    Commit       Level     Stage        WNS       TNS       Hold      Ovfl.  DRC    Cell area
===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========
01   Trial synthesis        393480b      tile      synthesis    --        --        --        --     --     4,202.9 um2
02   Tile placement         6df50c5      tile      placement    +8.5      0         -0.4      --     --     4,370.6 um2
03a  Engine, development    (build)      engine    placement    -16.5     -209.2    -13.3     --     --     76,455 um2
03b  Engine placement       cc93e34      engine    placement    -148.9    -3,583    -11.5     --     --     76,655 um2
04   Tile to GDS            (build)      tile      final        +15.6     0         +6.9      0      0      4,593 um2
05   Engine placement       2326f59      engine    placement    -20.5     -371.9    -13.3     --     --     76,375 um2
06   Tile, committed flow   11bb248      tile      final        +12.0     0         +9.8      0      0      4,599 um2
07   Engine clock trees     (build)      engine    clock tree   -612.7    -168,101  -475.4    --     --     77,169 um2
08   Engine, frozen RTL     fb9b5a6      engine    placement    +20.8     0         -12.9     --     --     76,481 um2
09   Tile, slew repaired    f14fea9      tile      final        +15.9     0         +9.2      0      0      4,651 um2
10   Engine, planned tree   e859ee4      engine    global rt.   -157.7    -10,784   -75.9     56     --     78,071 um2
11   Engine, enables fixed  f43560c      engine    global rt.   -10.3     -28.2     -99.4     0      --     78,009 um2
12   Engine, SRAM lead      169919e      engine    clock tree   -2.7      -5.2      -46.5     --     --     77,961 um2
13   Engine, routed         dfb3f9e      engine    det. route   -91.2     -1,035    -35.3     0      0      78,186 um2
14   Engine, signed off     25e1a30      engine    final        -89.0     -980.1    -35.3     0      30     78,186 um2
15   Engine, rebuilt        d582fd6      engine    global rt.   -3.0      -3.0      +14.2     0      --     78,185 um2
===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========
