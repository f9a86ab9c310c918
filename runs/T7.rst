=======================================
T7: Top Routed on the Trial Partition
=======================================

The top of run T6 (trial netlist, placed partition views) was routed and
streamed out with the partition's routed views and GDS of run P9: the detailed
route, final and stream stages of commit 0208863, run by hand on the global
route of run T6, because that top's stamps predate the routed views. The
sign-off command then ran in full on it, the first whole run at the top.

The detailed route ended with no router violation and no antenna violation.
The final stage's own figures were setup -0.067 ns and hold -0.441 ns at the
fast corner (134 endpoints), at the flow's nominal extraction. The sign-off
run's results are given below.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
routing       pass    no router violation, no open or short
antenna       pass    the partition's inputs not checked (no antenna values
                      in its abstract)
grid          pass
placement     pass
macros        pass
bench         pass    16 of 16
coverage      pass
sdc           pass
constrained   pass
exceptions    pass
corners       pass
slack         fail    setup -0.688 ns into the configuration decoder's clock
                      gates (76 endpoints), hold -0.655 ns from partition3's
                      ``manage_data`` into the top (66), output hold
                      -0.515 ns on ``ingress0_credit``
electrical    fail    232 pins over slew, 192 over capacitance: partition
                      outputs drive long top nets unbuffered
clocks        fail    345 ps clock slew at 5 register pins (limit 150 ps)
parasitics    fail    53 trunk nets without parasitics
rtl, equiv,   error   Yosys refused the netlist: a trunk buffer and its output
structure,            net were both named ``clk_core_branch_partition0``
crossings,
power, ir
gatesim       fail    the same netlist fault; the synthesized top fails every
                      run at 5 ns with ingress credit seen in core reset, not
                      yet diagnosed
lvs           error   the partition inside is not signed off
============  ======  =======================================================

The name clash came from the top's clock script, which gave each added buffer
its net's name. The script now adds a suffix to every buffer (commit
d316575). The top was then taken again through its clock stage, global and
detailed route and final stage, still on the trial netlist and views. That
second route reads setup -0.214 ns (20 endpoints) and hold +0.004 ns at the
fast corner at the flow's extraction, with 105 slew and 111 capacitance
violations still unrepaired. It has not been signed off.

What remains for the top is timing and electrical repair at and after global
route, which its stage script does not yet do, buffering of the partition
outputs' long nets, and the ingress hold margin of run T6.
