.. ----------------------------------------------------------------------------
.. README.rst
.. Table of txc implementation runs
.. ----------------------------------------------------------------------------

============
TXC Runs
============

1 Table
=======

Every flow run that reached a saved database is listed below. Slack is the
clk_core setup slack at ss_100C_1v60 with 5% derate, 3% uncertainty, scan flops
and ideal clocks, and hold is the worst hold slack at ff_n40C_1v95. Overflow
and DRC count stay empty until the design is routed. Area is OpenROAD's design
area in um2, macros included (2,520,322 um2 of it), after global placement for
runs 2, 3 and 6 and after repair for run 5.

.. table:: Runs

   ===  ==========  ========================================  =============  ========  ========  =========  ========  ===  ==========
   Run  RTL commit  Change                                    Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
   ===  ==========  ========================================  =============  ========  ========  =========  ========  ===  ==========
   1    f27ec77     first full-size placement, depth 96       detail place
   2    f27ec77     trial repairs undone in global placement  detail place   -6.151    -146.827  0.128                     3,055,748
   3    9bccdd5     depth 128, east region for the keyer      detail place   -3.493    -69.418   0.104                     2,911,772
   4    9bccdd5+    fetch region in three boxes               detail place   -1.20     -54.2     0.124
   5    95d68a3     keyer, list read, resampler pipelined     detail place   -3.125    -32.299   0.113                     3,027,226
   6    95d68a3     fetch region one box again (CI run)       global place                                                  2,928,949
   7    d9d9a63     advance copies, west register region      detail place   -7.272    -25.716   0.170                         3,098,693
   7b   d9d9a63     stitch, tree, repair, global route        global route   -8.777    -6866.5   0.025      stopped            3,125,296
   8    d9d9a63     bus ports, 1 mm repair wires, aligned     detail place   -0.317    -1.510    0.125                         3,099,931
   8g   d9d9a63     run 8 stitched, tree, global route        global route                                  40,799             
   8s   d9d9a63     run 8 spread before the tree              sign-off       -1.689    -16.12    0.045      0         0        3,161,472
   S1   d9d9a63     spread inside the repair stage            repair         stopped
   S2   d9d9a63     spread stage, one round                   detail place   -0.278    -0.5                                         3,171,162
   S3   d9d9a63     spread stage, three rounds                detail place   -2.874    -26.5                                        3,264,646
   11   d9d9a63     tree spread at 40%, room step             global route   -0.55     -3.87     0.03       0                   3,165,425
   12   d9d9a63     trimmed tree, repair after routing        sign-off       -0.900    -6.27                0                  
   13   d9d9a63     region groups kept in the spread          clock tree     -2.434    -37.31    0.022                          
   14a  d9d9a63     repair margins of 40%                     repair         stopped
   14b  d9d9a63     repair setup margin 0.5 ns                repair         -1.007
   14   d9d9a63     run 12's route, committed repair stage    sign-off       -1.358    -6.489    0.022      0         0        3,208,141
   15   f8f797e     make ci from a clean clone                global place                                                  
   16   4ec2bd5     make ci from a clean clone                global place                                                  
   17   46bd488     make signoff from a clean clone           sign-off       -1.358    -6.489    0.022      0         0        3,208,141
   18   d9d9a63     ECO round with SRAM data pin buffers      ECO round      -5.255    -78.95    -2.194     412       30
   19   d9d9a63     ECO rounds on run 14's route              sign-off       -0.937    -5.645    0.053      0         0        3,222,900
   20   d2c7c97     make ci from a clean clone                global place                                                  
   21   b3a5824     make ci from a clean clone                global place                                                  
   T1   cd2769f     tree stage on run 17's placement          clock tree     -6.004
   T2   2f66e55     global route stage on run 17's tree       global route   stopped
   T3   e21667b     incremental ECO round on run 19's route   sign-off       -9.284              0.053      0         0
   22   645785a     write register, rows beside the macros    global place   lost
   22b  e21667b     one timing-driven pass, load unit fenced  global route   -0.297              0.333
   23   5c7b257     make ci from a clean clone                global place                                                  
   24   2fa1b20     style color table east, one box           global route   -5.284    -1252.2   0.018      9,772          3,147,729
   25   2fa1b20     table in channel band, strips blocked     detail route   -0.049    -0.228    0.010      0
   26   2fa1b20     make ci from a clean clone                global place
   27   2fa1b20     run 25 with a free site beside each cell  detail route   -0.108    -1.784    0.008      0
   28   2fa1b20     descriptor box 1,100 um, density 40%      global place   stopped
   29   2fa1b20     make ci from a clean clone                global place
   30   357a36e     walker change; route keeps 30/25/10/5%    global route   -3.28     -6.36     -0.57      0
   32   357a36e     AXI tap per group; met3, met4 kept whole  detail route   -0.08     -0.14     0.05       0         253
   33   357a36e     run 32, room step after route repair      global route   -8.14               -0.08      0
   35   357a36e     run 32 at placement density 35%           sign-off       -20.043   -1370     -0.035     0         
   36   357a36e     make ci from a clean clone                global place
   37   357a36e     make ci from a clean clone                global place
   38   357a36e     run 35's route, ECO round without room    sign-off       -0.836    -8.832    -0.034     0         0
   39   357a36e     run 38 with every net routed again        stopped
   40   357a36e     make ci from a clean clone                global place
   41   357a36e     run 38's round, no adjustment, hold 0.15  sign-off       -4.255    -14.26    0.064      0         0
   42   357a36e     run 41 with wires detached for global rt  sign-off       -0.309    -2.436    0.063      0         0
   43   357a36e     run 35's tree stage, room step at 40%     clock tree     stopped
   44   357a36e     a second ECO round on run 42's            ECO round                                               2
   45   357a36e     run 35 from the tree, flops stay, gates   sign-off       -0.472    -4.896    0.057      0         0
   46   357a36e     make signoff from a clean clone           sign-off       -0.317    -2.488    0.063      0         0
   47   357a36e     make ci from a clean clone                global place
   48   357a36e     make ci from a clean clone                global place
   49   357a36e     tracking ECO on run 45, edit fixed        sign-off       -0.661    -6.485    0.057      0         0
   50   357a36e     make signoff from a clean clone           sign-off       -0.472    -4.896    0.057      0         0
   51   357a36e     run 49 with a repair on extraction        ECO            stopped
   52   357a36e     run 51, base drivers held                 ECO            stopped
   53   357a36e     run 51, base masters given back           sign-off       -0.660    -6.500    0.057      0         0
   54   357a36e     make ci from a clean clone                global place
   55   357a36e     run 53, second pass on given-back cells   sign-off       -0.660    -6.451    0.057      0         0
   56   357a36e     make ci from a clean clone                global place
   57   02e6aa6     make signoff, AXI read register stage     sign-off       -0.153    -0.188    0.057      0         0
   58a  02e6aa6     tree trial, leaves on all spread gates    clock tree
   58b  02e6aa6     tree trial, leaves of 24 in 200 um        clock tree
   58c  02e6aa6     tree trial, first lift at 0.3 ns          clock tree
   58d  02e6aa6     tree trial, pads at the macro pin         clock tree
   58e  02e6aa6     tree trial, 58d with gated leaves         clock tree
   58f  02e6aa6     tree trial, 58e with gate buffers         clock tree
   58g  02e6aa6     tree trial, 58d with 0.25 ns window       clock tree
   58h  02e6aa6     tree trial, 58e with 0.25 ns window       clock tree
   59   02e6aa6     run 57's placement, tree of 3402bc9       ECO round
   60   02e6aa6     run 57's placement, tree of trial 58g     detail route                                             0
   61   02e6aa6     make ci from a clean clone                global place
   62   02e6aa6     make ci from a clean clone                global place
   63   02e6aa6     make signoff, SRAM pin repeaters, route   sign-off       +0.129    0         0.052      0         0
   64a  02e6aa6     run 57's scan db, tree round on routes    detail route                                  0
   65   02e6aa6     make ci from a clean clone                global place
   66a  02e6aa6     run 63's scan db, pads spread, buffer     clock tree
   66b  02e6aa6     66a with the gate buffer at a third       clock tree
   66r  02e6aa6     second ECO round on run 63's route        ECO round                                     0
   66   02e6aa6     make signoff of c80fa3f                   sign-off       +0.129    0         0.052      0         0
   67   02e6aa6     make signoff of ae24791                   ECO round      stopped
   68   02e6aa6     make signoff of e98c772                   sign-off       +0.077    0         0.051      0         0
   69a  02e6aa6     run 68's scan db, scan enable tree        clock tree     -0.106
   69b  02e6aa6     69a with the reset trees                  clock tree     -0.191
   70   02e6aa6     make signoff of 0269413, scan_en tree     sign-off       +0.031    0         0.048      0         0
   70b  02e6aa6     sign-off of 38bb552 on run 70             sign-off       +0.031    0         0.048      0         0
   71t  02e6aa6     ECO rounds of b9b9cbc on run 70's route   ECO round      +0.101    0         0.051                0
   71   02e6aa6     make signoff of 7470736, ECO clock lift   sign-off       +0.111    0         0.051      0         0
   72   02e6aa6     make signoff of fcc3763 on run 71 route   sign-off       +0.124    0         0.051      0         0
   73   02e6aa6     make signoff of c7ff171, empty folder     sign-off       +0.108    0         0.051      0         0
   ===  ==========  ========================================  =============  ========  ========  =========  ========  ===  ==========

Run 1 stopped in its timing report, so its timing was not read. Run 4 ran on
commit 9bccdd5 with the keyer and list read reworks in progress, so its RTL
is no commit, and its area was not recorded. Runs 1 to 4 are described in
``placement.rst`` and runs 2, 3 and 5 in ``place_trial.rst``. Run 5 came out
worse than run 4. Its worst path, from the advance enable through the list pop
into the registered next entry, belongs to the list read of commit 1fbe26f,
which run 4 did not have. Run 6 is ``make ci`` from a clean clone of commit
7c8c8bc. It passed the model checks, the bench, the mutants, the early
sign-off run and the floorplan check (fetch region 16% full, densest 50 um
window 54%), in 42 minutes, 33 of them in global placement.

Run 7 took the RTL with the advance copies and the west register region
through placement; its worst paths were the copies' long nets, cut into 60
small repeaters by design repair (``place_trial.rst``, section 6). Run 7b
stitched its chains and built the trees with the test inputs timed at the
core period, so every scan enable failed, and its global route overflowed
along the south glyph tops; it was stopped. Run 8 carried the flow's fixes
and met the trial netlist's placed bar at -0.317 ns (section 7 there). Run
8g took its trees and overflowed in global routing, in the descriptor list
that design repair had packed to 101%. Run 8s spreads that placement before
the tree and routes globally with no overflow and in detail to no violation
(``routing.rst``, sections 6 to 9). Its slack and hold figures are the
whole sign-off run's, and its DRC count is the kit deck's (DRC and LVS pass,
114 antenna violations remain). The recorded whole run ends SIGNOFF OPEN
with four checks open.

Trials S1 to S3 and runs 11 to 14 are described in ``closure.rst``. They
start from run 8's design repair, which the present flow rebuilds exactly.
Trials S1 to S3 moved the spread ahead of the placement's timing repair and
were given up. Run 11 builds the trees after a spread at 40% density with
the room step, and its global route is given; its repair on global routes
stopped. Run 12 adds the clock trim and the repair stage after routing; its
figures are the stopped sign-off run's (section 7 there), whose netlist
checks could not read the netlist. Run 13 kept the region groups in the
spread and was stopped after the tree. Run 14 runs the committed repair
stage on run 12's detailed route and goes through ``make signoff``; runs 14a
and 14b tried larger repair margins first. Run 15
is ``make ci`` from a clean clone of commit f8f797e with an empty home
folder; it passed in 64 minutes. Run 16 repeated it on commit 4ec2bd5,
beside run 14's sign-off run, and passed in 73 minutes.

Run 17 is ``make signoff`` from a clean clone of commit 46bd488, every
stage from synthesis on; its routed databases are byte-for-byte run 14's,
and so are its sign-off figures. Runs 18 and 19 are ECO rounds on run 14's
route (``closure.rst``, section 11). Run 18 also buffered far SRAM data
pins; its figures are sign-off's timing of its first round, whose route
kept 30 shorts, and the buffers were taken out. Run 19's first round ran
with the diodes in the edit step (flow of commit d2c7c97, with its antenna
step as in commit 65c98b9), its second round with the committed
order (commit 65c98b9), and ``make signoff`` then ran on it. Run 20 is
``make ci`` from a clean clone of commit d2c7c97 with an empty home folder,
beside runs 17 and 19; it passed in 76 minutes. Run 21 repeated it on
commit b3a5824, with the ECO rounds in the flow, and passed in 72 minutes.

Trials T1 to T3 and runs 22 and 22b are described in ``burn_down.rst``.
T1 ran the new tree stage on run 17's scan-stitched placement and was
stopped in its setup repair; its slack is the design repair's. T2 ran the
new global route stage on run 17's tree and stopped in repair_design's
legalization (DPL-0036). T3 is one ECO round that routed only the changed
nets on run 19's route, with sign-off's timing, antenna and netlist checks
on its final database. Run 22 took the RTL with the write register and the
new floorplan into global placement, which was lost: a flow script edited
under the running stage made it exit after writing its database, and make
deleted the database. Its repeat with two timing-driven passes took 83
minutes and was not carried on. Run 22b places with one pass (25 minutes)
and ran the tree stage five times on that placement (``burn_down.rst``,
section 3); its slack and hold are the committed tree stage's, on
placement estimates. Every stage of runs 22 and 22b ran in a checked-out
copy of a commit, so that no edit reaches a running stage. Run 23 is ``make
ci`` from a clean clone of commit 5c7b257 with an empty home folder and the
untimed placement of CI; it passed in 956 s (16 minutes), with the
floorplan check's densest window at 57.8%.

Run 24 (flow of commit 80cc176, in a checked-out copy) moved the register
file's style color table beside its shadow copies and ran to the tree
stage; its slack and hold are the tree stage's on placement estimates, and
its overflow is that of five congestion iterations of global routing on
the tree stage's database (``burn_down.rst``, section 3.1). The route
stage itself was stopped after 17 of its 50 iterations.

Run 25 took the fixes of ``burn_down.rst`` (sections 3.1 and 3.2) from
the floorplan on, in a checked-out copy of commit c6034ef with run 24's
synthesis, and went on to ``make signoff``. Run 26 is ``make ci`` from a
clean clone of commit 9632eb8 with an empty home folder; it passed in 18
minutes, its floorplan check's densest window at 54.1%.

Runs 25 and 27 reached detailed routing, which did not converge in the
time given and was stopped (``burn_down.rst``, sections 3.2 to 3.4); their
slack and hold are the tree stage's. Run 27 repeats run 25 from its design
repair with one free site beside every cell (commit ff432fd).

Run 28 is ``make signoff`` with one ECO round on 14 threads, from the
floorplan on, in a checked-out copy of commit 1d5ecb4 with run 24's
synthesis; it was stopped by the end of a session in global placement,
started again from its scan database, and stopped in design repair once
run 30 had reached the same point with the walker change. Run 29 is ``make ci`` from a clean clone of
commit 1d5ecb4 with an empty home folder; it passed in 16 minutes, its
floorplan check's densest window at 43.4%.

Run 30 is the flow of commit aea1296 (1d5ecb4's settings) on 8 threads from
synthesis, in a checked-out copy with the walker file of commit 357a36e,
whose synthesis it equals byte for byte (30,490 cells). Its tree stage ended
at +0.142 ns of setup at ss and +0.050 ns of hold at ff (the table's
figures before global routing are the tree stage's). Its route stage, with
the adjustments of commit 3dece4b (30, 25, 10 and 5% kept back on met1 to
met4), converged with no overflow (4.25 m) but read -3.28 ns and -0.57 ns on
the routes' parasitics, and was stopped in its hold repair: the AXI tap's
clone and the core trunk's detour (``burn_down.rst``, section 3.5). Run 32
takes run 30's databases up to scan stitching and runs ``make signoff``
with one ECO round on 12 threads from the tree stage on, at commit 4dfa71f.
Its detailed routing did not converge (253 violations after 15
iterations, all in one 200 um square of the descriptor box) and was
stopped; its slack and hold are the route stage's, and its DRC column the
violations after iteration 14. Run 33 repeats run 32's route stage with a
room step after the repair (commit b3887b3, reverted). Run 35 repeats run
32 from global placement (run 30's scan database) with a placement density
target of 35% on the command line (committed as e4abfd6 once it had
routed), on 8 threads at commit 0c0012d: its route stage ended at +0.05 ns
of setup and +0.03 ns of hold on the routes' parasitics, and its detailed
routing reached no violation after 25 iterations (33,972 after the first;
``burn_down.rst``, section 3.7). Its ECO round, final stage and ``make
signoff`` at commit e4abfd6 on 14 threads read -20.043 ns at ss after the
round's room step and were stopped (section 3.8). Run 38 is ``make
signoff`` on run 35's route at commit 7381b35, room step off, 14 threads
(section 3.9); its DRC column is the ECO round's detailed route. Run 39
repeats run 38's ECO round with ``ECO_ROUTE_ALL=1`` (every net routed again
after the round) on 6 threads, to test whether the detours of section 3.9
come from the route of the changed nets beside kept wires; it was stopped
by the end of a session in detailed routing (6,859 violations after the
fourth iteration), and runs 41 and 42 took up the question. Run 40 is ``make ci`` from a clean clone of commit
8783c2b with an empty home folder; it passed in 13 minutes. Runs 36 and
37 are ``make ci`` from clean clones of commits 0c0012d and e4abfd6 with an
empty home folder; both passed, in 13 and 10 minutes.

Runs 41 to 45 ran in checked-out copies of their commits (``burn_down.rst``,
sections 3.10 and 3.11). Run 41 repeats run 38's ECO round (run 35's route
and run 38's extraction) at commit 8bf4add, which routes the changed nets
with no layer adjustment and gives the clk_core and clk_axi crossings 0.15
ns of hold uncertainty in the rounds; its ``make signoff`` on 14 threads was
stopped in the skew check after the sign-off command's run. Run 42 repeats
it at commit d20ebf0, with every wire detached from its net for the
round's global route, on 12 threads, and its final database went through
the sign-off command and the project's checks (not the tracking revision).
Its hold column is the sign-off command's. Run 43 ran run 35's tree stage
with the room step at 40% (``ROOM_DENSITY=0.40``) and was stopped after
the stage. Run 44 is a second ECO round on run 42's first, at commit
54d3521 (antenna passes after the round's route), on 6 threads; its DRC
column is the violations left after its detailed route's 40 iterations,
and it was stopped in its first antenna pass. Run 45
runs run 35's scan-stitched database from the tree stage at commit 6bc2a77
(the room step leaves flops and latches in place; a far SRAM clock pin's
buffer stands beside its gate) on 6 threads; its ECO round stopped in
detailed routing on DRT-1231, and it went on at commit dbfc065, whose
round retries with those pins' nets' wires destroyed, to its final
database, the sign-off command and the project's checks (not the tracking
revision). Run 46 is ``make signoff``
from a clean clone of commit 54d3521 with an empty home folder, every stage
from synthesis on, on the flow's 8 threads; its netlist, placement, tree
and detailed route are byte-for-byte run 35's, and its figures are the
recorded sign-off run's. Run 47 is ``make ci`` from a
clean clone of commit 54d3521 with an empty home folder; it passed in 14
minutes. Run 48 is ``make ci`` from a clean clone of commit b06acc1 with an
empty home folder, at low priority beside runs 45 and 46; it passed in 18
minutes.

Runs 49 to 53 are the tracking revision's layout ECO on run 45's final
database, each with the project's checks of the ECO database and ``signoff
run signoff/txc_eco.toml`` without ``--record``; their slack and hold
columns are the tracking revision's sign-off figures (``tracking_eco.rst``,
sections 5 to 7). Run 49 runs commit 9c1a119 (the edit step's fix) on 8
threads. Runs 51 to 53 add a repair of the rerouted nets on the routed
database's own extraction (commits 9020654, d6e75e2 and 4128546) on 6
threads: runs 51 and 52 stopped in that repair on RSZ-3006 (a held base
cell's pin) and were not taken further. Run 50 is ``make signoff`` from a
clean clone of commit 24e1309 beside the project, so that the lock is
compared, on the flow's 8 threads; its final database is byte-for-byte
run 45's, its base ended SIGNOFF OPEN (25 passed) and its tracking
revision SIGNOFF OPEN (26 passed), both recorded (``burn_down.rst``,
section 3.13, and ``tracking_eco.rst``, section 8). Run 54 is ``make ci`` from a clean
clone of commit a7bf5a9 with an empty home folder; it passed in 14
minutes. Run 55 is run 53 with a second repair pass on the base cells
whose masters were given back (commit ca5978d), on 6 threads; its whole
sign-off run was killed for memory, and five of its checks were run again
(``tracking_eco.rst``, section 7). Run 56 is ``make ci`` from a clean
clone of commit 6c8a5cd with an empty home folder; it passed in 11
minutes.

Run 57 is ``make signoff`` from a clean clone of commit 02e6aa6 (the AXI
read register stage) beside the project, on the flow's 8 threads. During
global placement the clone was fast-forwarded to commit c8bfe11, which
changes only the bench, the documents and the tracking ECO's read-back,
none an input of a stage that had run. Its base ended SIGNOFF OPEN (25
passed) and its tracking revision SIGNOFF OPEN (26 passed, setup -0.116
ns), both recorded (``burn_down.rst``, section 3.14, and
``tracking_eco.rst``, section 9). Trials 58a to 58h rerun
the tree stage alone on run 57's scan database on 4 threads, and runs 59
and 60 take two of them on through routing on 8 threads, from run 57's
placement (``burn_down.rst``, section 3.15). Run 59 was stopped in its ECO
round, once its routed clock tree had been measured, to free the cores for
run 60.
Run 61 is ``make ci`` from a clean clone of commit 3402bc9 with an empty
home folder, beside runs 57 and 60; it passed in 12 minutes. Run 62 is the
same of commit 0a06c81; it passed in 13 minutes.
Run 63 is ``make signoff`` from a clean clone of commit 6001423 (repeaters
beside the SRAM input pins, a222oi out of mapping), stopped as its tree
stage began and fast-forwarded to commit 895dc89, which changes only the
tree stage (its last round on a global route); it went on from the tree
stage. Both revisions ended SIGNOFF FAIL, setup and clock slew met, and
failed only on their stale pending rows and on one SRAM output pin over
its load limit, with 56 slew pins at ss and 2 antenna nets open; the
project's skew check passes at every corner (``burn_down.rst``, section
3.17). Trial 64a took run 57's scan database through the tree stage of
commit 895dc89 and the route stage of 6001423 to detailed routing on 6
threads (section 3.16). Run 65 is ``make ci`` from a clean clone of commit
b2054cd; it passed in 11 min 39 s. Trials 66a and 66b rerun the tree stage
on run 63's scan database on 4 threads with the pad chains spread along
long clock wires and a gate's SRAM clock buffer halfway (66a) or a third of
the way (66b) to its pin, and read clock slew and arrivals on a global
route of the result; trial 66r is a second ECO round on run 63's routed
database (section 3.18).

Runs 9 and 10 are ``make ci`` from clean clones with an empty home folder:
run 9 of commit bdfd0fd passed in 75 minutes and run 10 of commit e36060d,
at low priority beside run 8s's routing, in 106 minutes. Global placement
took most of each.

Run 66 is ``make signoff`` from a clean clone of commit c80fa3f, whose base
repeats run 63's figures; its tracking sign-off was stopped with its
session. Run 67, from commit ae24791, was stopped in its second ECO round.
Run 68 is ``make signoff`` from a clean clone of commit e98c772 (the flow
of ae24791) and ended SIGNOFF FAIL in its base, its antenna row having
nothing left under it. Trials 69a and 69b ran the tree stage of commit
0269413 on run 68's stitched placement, and run 70 is ``make signoff``
from a clean clone of that commit (``burn_down.rst``, sections 3.20 and
3.21). Runs 68 and 70 ran outside the project's folder, so the lock was
not compared. Run 70b is the sign-off alone of commit 38bb552, whose
pending rows carry run 70's misses, on run 70's databases from a clone
beside the project; both revisions ended SIGNOFF OPEN.
Trial 71t ran the ECO rounds of commit b9b9cbc on run 70's detailed
route; its figures are the second round's own, on the kit's extraction.
Run 71 is ``make signoff`` from a clean clone of commit 7470736, beside
the project; its base ended SIGNOFF FAIL on clock slew at tt and the run
was stopped in the tracking revision's ECO (``burn_down.rst``, sections
3.22 and 3.23). Run 72 is ``make signoff`` of commit fcc3763 in a clean
clone beside the project whose build folder took run 71's databases
through the detailed route (section 3.24); both revisions ended SIGNOFF
OPEN. Run 73 is ``make signoff`` of commit c7ff171, whose flow is commit
fcc3763's, in a clean clone beside the project with an empty build
folder; both revisions ended SIGNOFF OPEN (section 3.25), and
``runs/signoff.csv`` is its record.

2 Records
=========

- ``cell_count.rst``: synthesis at each descriptor depth.
- ``placement.rst``: runs 1 to 4, the global placement settings, the fetch
  region and the flow's entry checks seen to fail on bad inputs.
- ``place_trial.rst``: the placed timing of the trial netlist and the RTL
  changes that followed it.
- ``floorplan_check.rst``: the floorplan check on a damaged layout.
- ``checks.rst``: coverage, the latency check and the floorplan figures.
- ``scan.rst``: the scan chains, the shift simulation and the reset check.
- ``clock_tree.rst``: the clock trees, their skew and the repair around them.
- ``closure.rst``: the spread trials, the room step, runs 11 to 14 and the
  repair after routing, run 17 from a clean clone and the ECO rounds
  (runs 18 and 19).
- ``burn_down.rst``: the causes of run 19's misses, their fixes and runs
  22 and 22b.
- ``route_repair.rst``: the repair stage's development on run 8s's route.
- ``routing.rst``: global and detailed routing, GDS and the sign-off run.
- ``tracking_eco.rst``: the tracking revision's layout ECO on run 46's
  and run 45's final databases (runs 49 to 55), its checks and its
  sign-off, and the edit step's fault.
