Run 006: first ECO stage, on the derived SRAM derates
=====================================================

The SRAM derates were derived again from the kit's own cells with the 5% OCV
stacked on them (``plan.rst``, Edge store): 1.572 late and 0.680 early on
delays, 1.827 on the setup check and 1.567 on the hold check, which had been
left at its typical 50 ps. The flow was run on them at commit b5fd016 (the
RTL of run 005), with the new ECO stage (``flow/eco.tcl``) inserted between
detailed routing and the finishing stage, at the 15 ps hold margin of the
global-route repair.

The routed layout, extracted, already met timing, but with little hold
margin at FF::

    eco before
    ss       setup worst     16.8 total       0.0   hold worst     11.2 total       0.0
    ff       setup worst    239.9 total       0.0   hold worst      0.9 total       0.0

The worst hold path ran from ``fill_data[139]`` into the fill entry register,
a port path whose minimum input delay is 0. The SRAM address and data pins
now need 78 ps of hold instead of 50, and the buffers that pad them were 1,162
of the 2,129 hold buffers of this layout.

What the stage did
------------------

The stage repaired hold on the 39 ends under 15 ps, slew, capacitance and
fanout having no violator before or after. It added 1,036 buffers and
resized 160 cells with every other cell locked, routed 2,347 nets again with
no marker left, and listed each changed cell in
``reports/5_eco_changes.rpt``. It took 42 s.

================  ===============  ===============
Scene             Before           After
================  ===============  ===============
ss setup / hold   +16.8 / +11.2    +16.8 / +44.2
ff setup / hold   +239.9 / +0.9    +239.8 / +17.4
shift_ss          +629.4 / +11.2   +631.3 / +44.2
shift_ff          +776.0 / +0.9    +777.0 / +17.4
design area       12,988 um2       13,068 um2
================  ===============  ===============

Hold repair padded far more ends than the 39 that missed the margin, because
it also takes ends that meet it narrowly. The timing in this stage is on
extracted wires, where sign-off later read about 2 ps less, so the stage's
hold margin was set to 10 ps instead of 15: enough for the difference and for
the 4 to 6 ps that a parent's flat timing takes, without padding the whole
block. The stage also runs only when some scene misses its margin, and it
writes an unchanged copy otherwise.

Not run here: sign-off. The figures are the flow's own extracted timing, in
a build of b5fd016 with the stage added, and the SRAM figures are estimates.
