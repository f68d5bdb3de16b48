==========================================
Ocotillo-DFE Runs
==========================================

1. Run table
============

Each row is one flow run that decided something. Setup slack is at the slow
corner in ``func`` with 0.22 ns uncertainty and 5% derates, and hold is the
worst of every mode and corner. The DRC column gives the detailed router's
count, then the kit deck's markers where the deck ran. Before the clock tree,
clocks are ideal, so the outbound pins read the forwarded ``lclk`` without its
own pad delay. Areas are standard cells without
fill or decap, with the 473,524 um2 of macros given apart.

=============================  =======  ===================  ==========  ==========  ==========  ========  =====  ==============  ======
Run                            Commit   Stage reached        WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC    Cells (um2)     Util
=============================  =======  ===================  ==========  ==========  ==========  ========  =====  ==============  ======
trial placement, first RTL     none     detailed placement   -14.530     -16,180.8   -0.525      -         -      -               49%
placement, pipelined RTL       c3879a7  detailed placement   -0.727      -6.653      -0.516      -         -      777,260         51.6%
first full pass                aa87815  GDS, signoff         -0.947      -8.282      -0.883      1         0/26   897,177         56.6%
second full pass               5fdacd3  GDS, signoff         0.000       0.000       0.054       0         0/0    914,590         53.4%
closure pass                   25e129d  GDS, signoff         0.000       0.000       0.063       0         0/0    915,468         53.5%
release pass, record run       3989775  GDS, signoff         0.000       0.000       0.034       0         0/0    916,983         53.5%
release run, release bars      6e7f839  signoff --release    0.000       0.000       0.034       0         0/0    916,983         53.5%
1.0 rebuilt in one run         6e7f839  signoff --release    0.000       0.000       0.034       0         0/0    916,983         53.5%
1.1 ECO, first run             43c3e15  GDS, signoff slack   -0.435      -1.337      0.031       0         0/-    -               53.9%
1.1 ECO, release 1.1 run       5b3a649  GDS, signoff         0.000       0.000       0.035       0         0/0    927,850         53.9%
1.2 metal ECO, release run     0dc20f8  GDS, signoff         -0.535      -2.992      0.035       0         0/-    927,850         53.9%
1.3 layout, flow database      c56cdec  GDS, signoff --only  -0.021      -0.021      -0.080      0         0/-    -               -
1.3 layout, closing ECO        c1c4def  GDS, signoff         0.000       0.000       0.052       0         0/0    923,582         53.8%
1.3 layout, release bars       9be719e  signoff --release    0.000       0.000       0.052       0         0/0    923,582         53.8%
1.3 tree rounds, record        d7a4cd6  GDS, signoff         0.000       0.000       0.052       0         0/0    922,142         53.7%
1.3 tree rounds, release bars  2c80905  signoff --release    0.000       0.000       0.052       0         0/0    922,142         53.7%
1.3 record, empty build        4c02ad7  GDS, signoff         0.000       0.000       0.052       0         0/0    922,142         53.7%
=============================  =======  ===================  ==========  ==========  ==========  ========  =====  ==============  ======

The records below give the cause and the fix for each.

- ``synthesis_size.rst``: cell counts at each notch section count tried.
- ``trial_placement.rst``: first placement of the full RTL, and the RTL and
  placement changes that followed.
- ``first_full_pass.rst``: the first routed die with seal ring and fill, and
  every class of violation that sign-off found on it.
- ``second_pass.rst``: the die at the frozen outline, with the fix for each
  class of the first pass and the sign-off figures of the full run.
- ``closure.rst``: the closure pass, with the fix of each open class of the
  second pass, the clock tree per clock, corner and mode, the worst paths and
  the items left open.
- ``release.rst``: the release 1.0 pass, with the two routed rounds that
  closed slew, capacitance and the fast corner's clock skew, the sign-off
  figures, the BIST on the release netlist, the read-back of the views and the
  release run.
- ``rebuild.rst``: release 1.0 rebuilt from an empty build folder in one
  ``make signoff RELEASE=1``, with the time of each stage and the verdict.
- ``eco.rst``: the release 1.1 ECO on that database: the run of every ECO
  stage, the patched bench on the 1.0 RTL, the changed cells and nets with
  the figures against 1.0, sign-off, the worst paths through the ECO logic,
  the own checks, BIST and views, and the earlier ECO runs with their fixes.
  ``eco.png`` is the release 1.1 layout with the ECO cells (green) and the
  spare cells (yellow) marked.
- ``metal.rst``: the release 1.2 metal-only ECO on the 1.1 database: the run,
  the bench on the 1.1 RTL, the change on spare cells, routing and the wiring
  comparison, the figures against 1.1, sign-off with its setup miss, the own
  checks, BIST and views, the ``packet_type`` listing and the earlier
  attempts. ``metal.png`` is its layout with the spare cells marked.
- ``layout.rst``: the release 1.3 record run, one ``make signoff`` from an
  empty build folder with the time of each stage, the bench on the 1.2 RTL,
  the first sign-off's setup and hold misses, the clock-tree skew of the
  first 1.3 layout and the three clock-tree rounds that closed it, the
  closing ECO, sign-off, the own checks, BIST and views, and the earlier 1.3
  runs. ``layout.png`` is its layout.
- ``signoff.csv``: the main figures of the release pass (``ocotillo``), of
  the release 1.1 run (``ocotillo_eco``) and of the release 1.3 record run
  (``ocotillo_1v3``), written by ``signoff run --record``.
- ``routed.png``: the release pass's layout. ``congestion.png``: the
  congestion map of the closure pass's global route, which the release pass
  kept.
