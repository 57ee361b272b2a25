.. ------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ------------------------------------------------------------------

######
Runs
######

Each run that decided something is listed in the following table, with
its record where one exists. Slack is at the SS corner with 5% OCV, 10%
on the macros and 27 ps of setup uncertainty, with an ideal clock before
the clock tree and the propagated clock of the flow SDC after it. Hold
is the worse of SS and FF. The grid and gr runs tried settings that were
not committed, on the floorplan or the clock tree database of signoff-3,
so their commit reads trial, and their figures are given in their
record. Runs grid-5 to grid-j rebuilt the grid on signoff-5's routed
database, and grid-j's settings were committed. Runs vt-1 to vt-3 and
patch-1 read signoff-6's routed database (its final and its detailed
route database); vt-1 and patch-1 tried settings that were not
committed. Runs trim-1 to trim-4 and signoff-8 read signoff-7's routed
database; trim-1 to trim-3 ran versions of the clock trim before its
commit. The hold of trim-3 (-11.9 ps at SS) is on ``scan_en``, which
the flow SDC leaves free and both sign-off modes hold constant. Runs
eco-r1 and eco-r2 read signoff-9's filled block; their figures are the
repair round's own, on the routed parasitics with new nets unannotated,
since neither route has ended. Run eco-r3 routed eco-r2's round from its
guides, and signoff-10 is that block after the final stage. Run keep-1
tried, on signoff-10's final database, a route that keeps the wires of
unchanged nets by clearing their guides, and was stopped in its second
pass. Signoff-11 repeated signoff-10 with the round's changed nets
estimated from their placement. Runs cts-s0 to cts-s2 rebuilt the tree from signoff-9's placed
and stitched database. The probes gr-p0 and gr-p2 routed two of those
trees globally without repair, so they have no slack figures; gr-b0,
gr-m6 and gr-m567 routed the tree of cts-s2 the same way with and
without the capacity cut on M5 to M7, and gr-m6's setting was committed
in 408c63d. Run eco-s1 took signoff-12's filled block through the ECO
stage's slew-only repair round (``ECO_REPAIR = slew``) and the route of
its block from guides; signoff-13 is its final stage and sign-off.
Run clean-1 is the first ``make signoff`` of the whole flow from an
empty build folder, on a clean checkout; release-1.0 is the second, on
the flow that balances the SRAM clock pins at global route, with
``signoff run --release``. Signoff-14 is the clean ``make signoff`` of the
RTL with the flow-control change (run record ``admission-fix``), and
eco-h1 ran the hold-only repair round of the ECO stage on its filled
block, without the route of its block. Signoff-15 took that filled block
through the ECO stage in two rounds, each routed from its guides, on a
copy of signoff-14's build folder: eco-h2 is its first round and route,
eco-h2s the final stage and sign-off of that first pass, and signoff-15
the second round, its route, the final stage and sign-off. Runs eco-h2t
and eco2t ran the first and the second round alone in a scratch folder,
without a route, so they have no slack figures.

===========  ========  ===========  ========  =========  ======  ========  =====  ===========  ====================
Run          Commit    Stage        WNS (ps)  TNS (ps)   Hold    Overflow  DRC    Cells        Record
===========  ========  ===========  ========  =========  ======  ========  =====  ===========  ====================
synth-12     73e24b3   synthesis    n/a       n/a        n/a     n/a       n/a    103,214      synth-slices.rst
synth-10     31f6025   synthesis    n/a       n/a        n/a     n/a       n/a    95,247       synth-slices.rst
place-1      5f17436   placement    -55.8     -4,308     +12.2   0.11%     n/a    99,968       place-1.rst
place-2      ab0ad54   placement    -51.6     -2,752     +12.2   0.11%     n/a    100,038      place-1.rst
trial-cts    f7d0d7c   CTS, GR      -76       -1,100     +9      0         n/a    about 60k    backend-trial.rst
place-3      4f75c07   placement    -4.2      -17.6      +12.1   n/a       n/a    96,282       place-1.rst
signoff-1    4f75c07   detail rte   -203.1    -370,330   +9.8    0         28412  n/a          signoff-1.rst
place-4      cc89a84   placement    -116.6    -2,016     +12.1   n/a       n/a    101,991      factor-bank.rst
place-5      e3d4ef8   placement    -31.3     -165       +12.1   n/a       n/a    101,959      factor-bank.rst
signoff-2    72bb9d3   sign-off     -246.0    -84,643    -7.8    0         0      108,845      signoff-2.rst
synth-nm     2761715   synthesis    n/a       n/a        n/a     n/a       n/a    100,065      synth-names.rst
cts-a        f52f94d   CTS          -81.3     -34,867    -10.6   n/a       n/a    n/a          cts-compare.rst
cts-b        f52f94d   CTS          -91.9     -40,963    -16.9   n/a       n/a    n/a          cts-compare.rst
place-a0     a55e318   placement    -2.4      -4.8       +12.1   n/a       n/a    100,289      area-recovery.rst
synth-a1     a55e318   synthesis    n/a       n/a        n/a     n/a       n/a    88,292       area-recovery.rst
synth-a2     a55e318   synthesis    n/a       n/a        n/a     n/a       n/a    87,631       area-recovery.rst
place-a2     a55e318   placement    -52.0     -792.8     +12.1   n/a       n/a    91,982       area-recovery.rst
synth-a3     a55e318   floorplan    n/a       n/a        n/a     n/a       n/a    83,017       area-recovery.rst
synth-a1b    5622e37   synthesis    n/a       n/a        n/a     n/a       n/a    96,394       area-recovery.rst
place-a1b    5622e37   placement    +0.8      0.0        +12.1   n/a       n/a    96,310       area-recovery.rst
grid-0       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-a       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-b       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-c       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
signoff-3    c200d23   global rte   -119.4    -43,036    n/a     0         n/a    n/a          signoff-3.rst
gr-mean      trial     global rte   -267.5    n/a        n/a     n/a       n/a    n/a          signoff-3.rst
gr-leaf      trial     global rte   -245.7    n/a        n/a     n/a       n/a    n/a          signoff-3.rst
place-s0     00ff75b   placement    -0.8      -1.2       +12.1   n/a       n/a    96,314       select-registers.rst
place-s1     e84c35a   placement    -21.1     -409.1     n/a     n/a       n/a    98,482       select-registers.rst
place-s2     f0813a0   placement    -1.6      -2.2       +12.4   n/a       n/a    95,937       select-registers.rst
place-s2b    f0813a0   placement    -2.1      -4.2       +12.1   n/a       n/a    95,685       select-registers.rst
tree-a       trial     CTS, probe   -121.1    n/a        n/a     0         n/a    n/a          clock-leaves.rst
tree-b       trial     CTS          -123.3    n/a        n/a     n/a       n/a    n/a          clock-leaves.rst
tree-c       trial     CTS, probe   -95.6     n/a        n/a     0         n/a    n/a          clock-leaves.rst
cts-0        00ff75b   CTS          -71.1     -19,916    +1.8    n/a       n/a    n/a          clock-leaves.rst
gr-0         982dafa   global rte   -91.1     -26,345    -3.4    0         n/a    n/a          clock-leaves.rst
cts-c        d1813d1   CTS          -58.3     -12,384    -1.0    n/a       n/a    n/a          clock-leaves.rst
gr-c         d1813d1   global rte   -162.3    -68,557    n/a     0         n/a    n/a          clock-leaves.rst
signoff-4    014781f   global rte   -83.3     -14,477    +5.9    0         n/a    n/a          signoff-4.rst
tree-d       trial     CTS          -83.9     -19,139    n/a     n/a       n/a    n/a          signoff-4.rst
tree-e       trial     CTS          -94.9     -25,314    n/a     n/a       n/a    n/a          signoff-4.rst
tree-f       trial     CTS          -86.5     -15,861    n/a     n/a       n/a    n/a          signoff-4.rst
tree-g       trial     CTS          -90.6     -13,422    n/a     n/a       n/a    n/a          signoff-4.rst
gr-crit      trial     global rte   -219.5    -96,188    n/a     0         n/a    n/a          signoff-4.rst
signoff-5    73b56fb   sign-off     -79.0     -9,608     +4.0    0         0      113,529      signoff-5.rst
bal-0        trial     CTS          -69.3     -16,558    n/a     n/a       n/a    n/a          clock-balance.rst
bal-2        trial     CTS          -86.6     -24,245    n/a     n/a       n/a    n/a          clock-balance.rst
bal-3        trial     CTS          -86.1     -18,626    n/a     n/a       n/a    n/a          clock-balance.rst
bal-4        trial     CTS          -65.0     -14,592    n/a     n/a       n/a    n/a          clock-balance.rst
bal-5        trial     CTS          -64.2     -14,504    n/a     n/a       n/a    n/a          clock-balance.rst
cts-b5       8059ca0   CTS          -50.3     -7,716     +1.0    n/a       n/a    n/a          clock-balance.rst
gr-b5        0108629   global rte   -90.5     -14,667    +2.8    n/a       n/a    n/a          clock-balance.rst
synth-rm     f2f949b   synthesis    n/a       n/a        n/a     n/a       n/a    95,127       register-merges.rst
grid-5       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-s       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-d       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-e       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-f       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-g       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-h       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-i       trial     power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
grid-j       4d28427   power grid   n/a       n/a        n/a     n/a       n/a    n/a          grid-ir.rst
signoff-6    9333813   sign-off     -67.2     -8,959     -14.2   0         0      112,048      signoff-6.rst
cts-n1       7d79bf0   CTS          -51.9     -7,797     -0.1    n/a       n/a    n/a          signoff-6.rst
gr-n1        7d79bf0   global rte   failed    n/a        n/a     GRT-0116  n/a    n/a          signoff-6.rst
vt-1         trial     Vt swaps     -21.2     -194       -20.8   n/a       n/a    n/a          vt-swap.rst
vt-2         2196c3e   Vt swaps     -35.1     -708       -14.2   n/a       n/a    n/a          vt-swap.rst
vt-3         95fdd94   final stage  -35.1     -708       -14.2   n/a       n/a    n/a          vt-swap.rst
patch-1      trial     ECO          stopped   n/a        n/a     n/a       n/a    n/a          signoff-7.rst
gr-n2        dac1827   global rte   -100.3    -19,248    -15.7   0         n/a    n/a          signoff-7.rst
grepair-n2   fbe661c   GR repair    -65.0     -9,018     +0.9    0         n/a    n/a          signoff-7.rst
signoff-7    fbe661c   sign-off     -78.1     -10,990    -1.5    0         0      113,364      signoff-7.rst
trim-1       trial     clock trim   -57.4     -1,500     -3.6    n/a       n/a    n/a          clock-trim.rst
trim-2       trial     clock trim   -35.4     -707       -1.4    n/a       n/a    n/a          clock-trim.rst
trim-3       trial     clock trim   -29.8     -572       -11.9   n/a       n/a    n/a          clock-trim.rst
signoff-8    48b159b   sign-off     -35.4     -617       +0.1    0         0      113,364      signoff-8.rst
trim-4       54be0c9   clock trim   -63.2     -7,000     -3.9    n/a       n/a    n/a          clock-trim.rst
cts-t1       97d6048   CTS          -48.4     -5,875     +1.9    n/a       n/a    n/a          clock-balance.rst
gr-t1        97d6048   global rte   -56.8     -5,001     0.0     0         n/a    n/a          clock-balance.rst
grepair-t1   97d6048   GR repair    -45.8     -4,467     +2.7    0         n/a    n/a          clock-balance.rst
signoff-9    54be0c9   sign-off     -26.5     -727       +1.3    0         0      111,395      signoff-9.rst
eco-r1       trial     ECO round    -46.9     -2,026     +8.8    n/a       n/a    n/a          eco-route.rst
eco-r2       07f0580   ECO round    -46.9     -2,026     +8.8    n/a       n/a    n/a          eco-route.rst
eco-r3       1ff3e37   ECO route    -86.7     -17,288    -11.2   n/a       0      n/a          signoff-10.rst
signoff-10   1ff3e37   sign-off     -35.5     -879       -7.9    n/a       0      111,738      signoff-10.rst
keep-1       trial     ECO route    n/a       n/a        n/a     n/a       1,203  n/a          signoff-10.rst
signoff-11   56d2846   sign-off     -31.1     -498       +3.5    n/a       1      111,828      signoff-11.rst
cts-s0       fac6bbd   CTS          -48.4     -5,875     +1.9    n/a       n/a    n/a          clock-spread.rst
cts-s1       trial     CTS          -65.4     -18,781    -15.5   n/a       n/a    n/a          clock-spread.rst
cts-s2       0cb1795   CTS          -52.0     -7,048     +1.9    n/a       n/a    n/a          clock-spread.rst
gr-p0        fac6bbd   GR, probe    n/a       n/a        n/a     0         n/a    n/a          clock-spread.rst
gr-p2        0cb1795   GR, probe    n/a       n/a        n/a     0         n/a    n/a          clock-spread.rst
gr-b0        bd29aa6   GR, probe    n/a       n/a        n/a     0         n/a    n/a          clock-spread.rst
gr-m6        trial     GR, probe    n/a       n/a        n/a     0         n/a    n/a          clock-spread.rst
gr-m567      trial     GR, probe    n/a       n/a        n/a     0         n/a    n/a          clock-spread.rst
signoff-12   408c63d   sign-off     +1.2      0          +0.5    0         0      109,141      signoff-12.rst
eco-s1       e083a87   ECO route    -23.7     -1,717     +1.7    n/a       0      n/a          signoff-13.rst
signoff-13   c0b98d3   sign-off     +0.1      0          +2.8    0         0      109,152      signoff-13.rst
clean-1      c0b98d3   sign-off     +0.2      0          +3.0    0         0      109,335      clean-1.rst
release-1.0  d8182f8   sign-off     +0.3      0          +0.2    0         0      109,619      release-1.0.rst
signoff-14   6f8d4ef   sign-off     +0.2      0          -14.6   0         0      110,494      signoff-14.rst
eco-h1       3c20246   ECO round    n/a       n/a        n/a     n/a       n/a    n/a          signoff-14.rst
eco-h2t      c3365d2   ECO round    n/a       n/a        n/a     n/a       n/a    n/a          signoff-15.rst
eco-h2       c3365d2   ECO route    -16.7     -446       -7.1    n/a       0      n/a          signoff-15.rst
eco-h2s      c3365d2   sign-off     +1.0      0          -2.6    n/a       0      110,735      signoff-15.rst
eco2t        8815bc5   ECO round    n/a       n/a        n/a     n/a       n/a    n/a          signoff-15.rst
signoff-15   8815bc5   sign-off     +1.4      0          +4.0    n/a       0      110,795      signoff-15.rst
===========  ========  ===========  ========  =========  ======  ========  =====  ===========  ====================
