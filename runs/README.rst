====
Runs
====

Each run that decided something has a record in this folder. The table below
lists them in order. WNS and TNS are setup slack of core_clk at the slow corner
in ns, hold is the worst hold slack at the fast corner, and area is the
synthesized or placed cell area with macros. DRC is the router's marker count,
followed for a run with a sign-off by the markers of the DRC deck in the
windows that it checked. Run 05 onward take WNS, TNS and hold from sign-off
where it ran, over both modes, and otherwise from the flow's own extraction.
Run 08 stopped after the clock tree, so its figures are the tree step's
estimates.

The RTL was frozen at commit d20bf17 from run 07 on. Runs 05 to 07 changed
only constraints, flow scripts and the power grid, and a later RTL change needs
a reason from a report, a review or a failing test. Run 10 changed the RTL at
commit ea0b359, adding the hart-queue entry gates, for the standard-cell
power report of release 1.0. Run 11 builds nothing: it judges run 10's
layout with the 1.0 GHz grade's configuration, so its WNS and TNS are at
1.0 ns. Run 12 changed the RTL for 1.0 ns (commits 6eb591e to d410532), and
its WNS is trial G's placed figure at 1.0 ns with ideal clocks. Runs 12 and
13 were placed on dies that had grown with the netlist, not in the outline,
and run 13's figures are the flow's own, not sign-off's. Run 14, the
build of release 1.2, takes its figures from the 1.0 GHz configuration's
sign-off, and its area is the sign-off's cell area with the macros. From run
12 on the flow builds at 1.0 ns, and WNS and TNS are those of the 1.0 GHz
grade. Run 15 changed the RTL at commit e9d4717, adding the record and parser
slot clock gates for release 1.2's standard-cell power targets, and takes its
figures from sign-off as run 14 does. Run 16 changed the RTL at commit
65e981e, mending COLUMNS, OFFERED and the order of link error records, and
takes its figures from sign-off as well. Run 17 keeps run 16's RTL and
placement and rebuilds the clock tree and the later stages.

.. table:: Runs

   ===  ==============================  =========  ======  ======  ======  ========  =====  ==========
   Run  Purpose                         Stage      WNS     TNS     Hold    Overflow  DRC    Area (um2)
   ===  ==============================  =========  ======  ======  ======  ========  =====  ==========
   01   Trial synthesis, four engines   synthesis  n/a     n/a     n/a     n/a       n/a    18,985
   02   Walk rate on the workload       RTL bench  n/a     n/a     n/a     n/a       n/a    n/a
   03   First placement, three engines  placement  +0.043  0.0     -0.013  n/a       n/a    16,711
   04   First clock tree and routing    GDS        -0.077  -0.177  -0.003  0         1      n/a
   05   Scan chains, first sign-off     sign-off   +0.002  0.0     -0.026  0         0/125  17,413
   06   Leaf buffers for SRAM clocks    GDS        +0.005  0.0     -0.003  0         0      n/a
   07   Full build and sign-off         sign-off   +0.018  0.0     +0.004  0         0/0    17,427
   08   Pin order, leaf-ordered chains  tree       +0.022  0.0     +0.015  n/a       n/a    16,748
   09   Release 1.0 build               sign-off   +0.008  0.0     +0.007  0         0/0    17,153
   10   Entry clock gates, release 1.1  sign-off   +0.018  0.0     +0.008  0         0/0    17,217
   11   Run 10's layout at 1.0 ns       sign-off   -0.232  -421.7  +0.008  n/a       n/a    17,217
   12   RTL at 1.0 ns, placement gate   placement  +0.022  0.0     n/a     n/a       n/a    17,805
   13   Layout on a grown die           GDS        +0.014  0.0     +0.010  0         0      18,419
   14   Release 1.2 in the outline      sign-off   +0.042  0.0     +0.008  0         0/0    18,271
   15   Record and parser slot gates    sign-off   +0.008  0.0     +0.008  0         0/0    18,365
   16   Link order, parser counters     sign-off   +0.024  0.0     +0.008  0         0/0    18,351
   17   Branch register, tree rebuilt   sign-off   +0.018  0.0     +0.009  0         0/0    18,349
   ===  ==============================  =========  ======  ======  ======  ========  =====  ==========
