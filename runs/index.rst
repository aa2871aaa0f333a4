Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup figures at the slow corner (slow_1p08V_125C) with derates and
uncertainty; hold is at the slow and fast corners. Placement figures are with
ideal clocks and placement parasitics, so hold there is not a result.

============================ ========== ======== ======== =============== ======== ========== ================= ==================
Run                          Stage      WNS (ns) TNS (ns) Hold (ns)       Overflow DRC        Area              Record
============================ ========== ======== ======== =============== ======== ========== ================= ==================
First synthesis, ``b063fd0`` synthesis                                                        39,337 cells      first synthesis
Four lanes, before b063fd0   placement  -0.496   -2.28                                                          first placement
Three lanes, ``4b4935d``     placement  -0.792   -27.27                                                         first placement
Three lanes, ``df5765c``     placement  -0.078   -0.08                                                          first placement
Three lanes, ``ee0b752``     placement  0.000    0.00     not repaired                        54.0% of the L    first placement
CI, ``9f7f005``              placement  0.000    0.00     not repaired                        54.0% of the L    this table
Trial, ``7482c96`` scripts   clock tree -0.002   -0.00    +0.126 / +0.020                                       first trial to GDS
Trial, ``7482c96`` scripts   route      -1.729   -20.91   -0.059 / -0.118          0 (router)                   first trial to GDS
Same, sign-off subset        route      -2.119            -0.084 (fast)            9,811                        first trial to GDS
Trial, ``ec154bf`` scripts   route      -0.953   -6.59    +0.038 / -0.124          0 (router)                   first trial to GDS
Same, sign-off subset        route      -1.132            -0.090 (fast)            0          810,630 um2 cells first trial to GDS
CI, ``6882a35``              placement  -0.025   -0.03    not repaired                        54.1% of the L    first full pass
Full pass, ``a0de66d``       clock tree 0.000    0.00     +0.297 / +0.083                                       first full pass
Same                         global rte -0.460   -0.9                     2,037                                 first full pass
Same                         route                                                 1,678 (it. 11)               first full pass
CI, ``32826f6``, no straps   placement  0.000    0.00     not repaired                        54.1% of the L    first full pass
No core straps, ``5f63672``  clock tree 0.000    0.00     +0.211 / +0.087                                       first full pass
Same                         global rte -0.150   -0.4                     1,320                                 first full pass
Same                         route                                                 1,434 (it. 7)                first full pass
Routed pass 1, ``ad40132``   clock tree 0.000    0.00     +0.211 / +0.084                                       routed pass
Same                         global rte -0.044   -0.04    +0.089 / -0.077 n. p.                                 routed pass
Same                         route      -0.046   -0.05    +0.089 / -0.077          0 (router)                   routed pass
Same, sign-off               final      +0.323            -0.005 (fast)            0 (deck)   829,012 um2 cells routed pass
Routed pass 2, ``888e76e``   placement  0.000    0.00     not repaired                        54.1% of the L    routed pass
Same                         clock tree 0.000    0.00     +0.230 / +0.075                                       routed pass
Same                         global rte -0.059   -0.12    +0.094 / -0.061 6                                     routed pass
Same                         route      -0.054   -0.11    +0.094 / -0.061          0 (router)                   routed pass
Same, sign-off               final      +0.341            +0.013 (fast)            0 (deck)   834,871 um2 cells routed pass
Closure, ``6bbd7e1``         final      0.000    0.00     +0.132 / +0.014                                       closure
Same, sign-off               final      +0.341            +0.019 (fast)            0 (deck)   835,045 um2 cells closure
Release 1.0, ``071bc56``     final      +0.341            +0.019 (fast)            0 (deck)   835,045 um2 cells release 1.0
Release 1.1, ``264db64``     ECO final  +0.336            +0.018 (fast)            0 (deck)   852,851 um2 cells release 1.1
Clocks held, first trial     ECO route                                     24 (it. 11)                  release 1.1
Release 1.1, ``7fc96b4``     ECO final  +0.332            +0.017 (fast)            0 (deck)   852,851 um2 cells release 1.1
1.0 and 1.1 from ``eco/``    final      +0.332            +0.017 (fast)            0 (deck)   852,851 um2 cells release folders
Release 1.2, first candidate ECO final  +0.332            +0.017 (fast)            0 (deck)   852,851 um2 cells release 1.2
Release 1.2, ``87f609a``     ECO final  +0.332            +0.017 (fast)            0 (deck)   852,851 um2 cells release 1.2
1.2 clean run, ``c52024c``   ECO final  +0.332            +0.017 (fast)            0 (deck)   852,851 um2 cells release 1.2
2.0 without the RTL patch    placement  +0.004   0.00     not repaired                        52.2% of the L    release 2.0 place
2.0 first pass, ``ad92d3e``  placement  +0.04    0.00     not repaired                        52.2% of the L    release 2.0 place
Same                         clock tree 0.000    0.00     +0.283 / +0.083                                       release 2.0 clock
Same                         global rte -0.068   -0.07    +0.198 / +0.053 43                                    release 2.0 clock
Same                         route      -0.070   -0.07    +0.196 / +0.052          0 (router)                   release 2.0 clock
Same, sign-off               final      +0.069            +0.033 (fast)            0 (deck)   857,020 um2 cells release 2.0
Release 2.0, ``efab4be``     clock tree 0.000    0.00     +0.169 / +0.100                                       release 2.0 clock
Same                         global rte 0.000    0.00     -0.145 / -0.128 52                                    release 2.0 clock
Same                         route      0.000    0.00     -0.144 / -0.128          0 (router)                   release 2.0 clock
Sign-off on ``65c6154a``     final      +0.145            +0.031 (fast)            0 (deck)   859,258 um2 cells release 2.0
Sign-off on ``80ca9b9e``     final      +0.152            +0.031 (fast)            0 (deck)   859,329 um2 cells release 2.0
2.0 clean run, ``73cde69``   final      +0.152            +0.031 (fast)            0 (deck)   859,329 um2 cells release 2.0
2.0 reset, ``b8e20da``       placement  -0.099   -0.12    not repaired                        52.5% of the L    release 2.0 reset
Same                         clock tree 0.000    0.00     +0.266 / +0.093                                       release 2.0 reset
Same                         global rte -0.135   -0.13    +0.166 / -0.051 n. p.                                 release 2.0 reset
Same                         route      -0.135   -0.13    +0.167 / -0.051          0 (router)                   release 2.0 reset
Sign-off on ``1d78872c``     final      +0.277            +0.030 (fast)            0 (deck)   871,530 um2 cells release 2.0 reset
2.0 reset, ``eebf913``       placement  -0.099   -0.12    not repaired                        52.5% of the L    release 2.0 reset
Same                         clock tree 0.000    0.00     +0.226 / +0.099                                       release 2.0 reset
Same                         global rte 0.000    0.00     +0.096 / -0.071 n. p.                                 release 2.0 reset
Same                         route      0.000    0.00     +0.098 / -0.071          0 (router)                   release 2.0 reset
Sign-off on ``f7d68961``     final      +0.267            +0.038 (fast)            0 (deck)   873,913 um2 cells release 2.0 reset
Sign-off on ``a345030c``     final      +0.267            +0.038 (fast)            0 (deck)   874,004 um2 cells release 2.0 reset
============================ ========== ======== ======== =============== ======== ========== ================= ==================

Release 2.0 kept the first pass's placed database, which a clean clone
repeated. Its placement WNS rows give the worst endpoint's slack, as the
stage's summary prints 0.000 for any positive slack.

The DRC column is the router's own count, or sign-off's routing markers on
the trial rows, or the kit's deck in sign-off on the routed passes; overflow
is in gcells over capacity after the first global route ("n. p.": not
printed, as the first routed pass ran it without ``-verbose``; it wrote no
congestion report file). Sign-off rows give its own slack at the worst
corner of either mode. The first release 1.2 candidate (``9117031``) met
timing but failed sign-off's fanout check on one net that its patch had taken
to nine loads.
