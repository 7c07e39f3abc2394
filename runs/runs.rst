=======
Runs
=======

Each run that decided something is listed below, newest last, with its
record. Slack is at the slow corner (SS) with the derates and uncertainty of
the functional constraints. Before the clock tree the clocks are ideal and
the wires are estimated from the placement, so the hold figure is only a
first look. DRC counts wait for routing. On global routes the slack is the
router's estimate after its repair, and a sign-off row gives the sign-off's
own slack on extracted parasitics, with hold at FF. Overflow after routing
counts the gcell edges over the routing layers' real capacity, and DRC the
router's markers.

=============================  ===============  =========  =========  ========  ========  =====  ==============
Record                         Stage reached    WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Cell area
                                                                      (ps)                       (um2)
=============================  ===============  =========  =========  ========  ========  =====  ==============
`placement_first`_ (81083bb)   placed           -57.6      -947.4     -4.5      0.096     --     17,947
`placement_first`_ (adders)    placed           -1.9       -1.9       -6.2      0.100     --     18,470
`placement_first`_ (3fe090a)   placed           -3.4       -4.8       -4.8      0.100     --     17,533
`layout_first`_ (4 pipes)      global route     +12.1      0.0        +10.4     0         39     --
`layout_first`_ (2 pipes)      sign-off         +26.1      0.0        +5.1      0         0      16,241
`layout_first`_ (slew fix)     sign-off timing  -3.6       -3.6       +2.9      0         0      16,437
`layout_first`_ (margins)      sign-off timing  +62.4      0.0        +4.9      0         0      16,422
`layout_first`_ (c917e4b)      sign-off         +55.8      0.0        +4.9      0         0      16,415
`views`_ (f509606)             hand-off views   +45.6      0.0        +7.3      --        --     --
`hold_buffers`_ (9ee8a3f)      sign-off timing  +55.8      0.0        +4.9      --        0      16,415
`hold_buffers`_ (by leaf)      sign-off timing  +85.8      0.0        +9.1      --        0      16,089
`hold_buffers`_ (padding off)  sign-off timing  +98.4      0.0        +5.1      --        0      15,991
`hold_buffers`_ (port delay)   sign-off timing  +48.8      0.0        +7.1      --        0      15,952
`power_grid`_ (grid 3)         detailed route   +74.9      0.0        +10.0     --        78     --
`power_grid`_ (grid 4)         detailed route   +29.6      0.0        +10.7     --        4      --
`power_grid`_ (grid 5)         detailed route   +28.9      0.0        +10.7     --        2,964  --
`power_grid`_ (94df569)        detailed route   +28.9      0.0        +10.7     --        0      --
`release`_ (94df569)           sign-off         +40.1      0.0        +5.0      0         0      16,030
`eco1`_ (router, a3aaf76)      ECO route        +26.5      0.0        +6.8      --        0      --
`eco1`_ (a3aaf76)              sign-off         +40.1      0.0        +4.8      0         0      16,039
`atc4p_first`_ (placed)        placed           -80.0      -579.7     -6.2      0.096     --     19,101
`atc4p_first`_ (first route)   detailed route   +33.7      0.0        +10.0     0         11     --
`atc4p_first`_ (5946f8f)       sign-off         +33.0      0.0        +6.9      0         0      20,346
`atc4p_first`_ (macro stacks)  global route     +37.1      0.0        +10.0     0         --     --
`atc4p_first`_ (8f8ce68)       sign-off         +49.4      0.0        +4.0      0         0      20,340
`atc4p_walker`_ (f75290d)      RTL, bench       --         --         --        --        --     --
`atc4p_closing`_ (placed)      placed           -322.5     -902.9     -6.4      0.100     --     --
`atc4p_closing`_ (f75290d)     global route     +25.4      0.0        +10.1     0         --     --
`atc4p_closing`_ (9eaa484)     sign-off         +42.8      0.0        +8.7      0         0      20,819
`release_1_2`_ (88d1f41)       release 1.2      +42.8      0.0        +8.7      0         0      20,819
`atc1g25_paths`_ (atc)         sign-off timing  +40.1      0.0        +5.0      --        --     --
`atc1g25_lockstep`_ (9db9b0a)  RTL, bench       --         --         --        --        --     --
`atc1g25_layout`_ (placed)     placed           -157.7     -1,525.9   0.0       --        --     --
`atc1g25_layout`_ (repair)     repair           +11.0      0.0        -4.2      --        --     --
`atc1g25_layout`_ (29aedc4)    global route     +27.5      0.0        +11.1     0         --     --
`atc1g25_layout`_ (29aedc4)    sign-off         +36.4      0.0        +7.7      0         0      16,026
`ports_and_drop`_ (atc)        sign-off         +48.6      0.0        +5.0      0         0      16,032
`ports_and_drop`_ (atc-eco1)   sign-off         +47.4      0.0        +6.3      0         0      16,040
`ports_and_drop`_ (atc1g25)    sign-off         +48.7      0.0        +6.8      0         0      16,012
`ports_and_drop`_ (atc4p)      sign-off         +45.2      0.0        +6.5      0         0      20,747
=============================  ===============  =========  =========  ========  ========  =====  ==============

.. _placement_first: placement_first.rst
.. _layout_first: layout_first.rst
.. _views: views.rst
.. _hold_buffers: hold_buffers.rst
.. _power_grid: power_grid.rst
.. _release: release.rst
.. _eco1: eco1.rst
.. _release_1_2: release_1_2.rst
.. _atc4p_first: atc4p_first.rst
.. _atc4p_walker: atc4p_walker.rst
.. _atc4p_closing: atc4p_closing.rst
.. _atc1g25_paths: atc1g25_paths.rst
.. _atc1g25_lockstep: atc1g25_lockstep.rst
.. _atc1g25_layout: atc1g25_layout.rst
.. _ports_and_drop: ports_and_drop.rst

The views row gives OpenSTA's slack on the routed netlist with the views'
own parasitics and SDC. The power grid rows give the router's slack on the
global routes, and the markers that detailed routing left: on grid 3 the wide
M8 straps' spacing to the narrow ones, on grid 4 four M8 notches at the end
of a wide strap, which grid 5's narrower M9 straps no longer make, and on
grid 5 two overlapping V8 arrays at each crossing of an M9 strap without
stacks with a wide M8 strap, mended at 94df569.

The number of distribution pipelines was set from the first synthesis at
two, three and four pipelines; see `sizing`_.

.. _sizing: sizing.rst

The first ECO row gives the router's own timing of the ECO layout on its
extracted wires, before the sign-off; the second is the sign-off of revision
2, built in the same run as the revision 1 layout that it starts from.

The derivative's rows give its placed design before timing repair (the worst
path is scan_out[0]; inside the block it is -43.4 ps), its first detailed
route with the router's 11 V7 markers and its slack on the global routes,
its first whole sign-off, which failed on the drop on VSS alone, and the
global routes and the whole sign-off (SIGNOFF PASS) of its layout with via
stacks over the macros (commit 48f655a).

The walker row stands for the derivative's walker margin, judged on the RTL
and the performance model, with no layout of its own. The closing rows give
the derivative with the linger registers: its placed design before repair
(the worst path is bank 0's descriptor parity tree at 384 ps of slew, which
repair sizes), its global routes, and its whole sign-off (SIGNOFF PASS, run
from the tree of commit 9eaa484 on the layout of commit f75290d).

The release 1.2 row is the derivative's release run in one ``make signoff``
of a fresh clone, which also signed off ``atc`` and ``atc-eco1`` with the
release bars and the figures of release 1.1.
