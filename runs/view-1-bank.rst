Minimum period in the bank's timing views
=========================================

In ``signoff-7`` the top's minimum-period check passed at ``u_bank0/clk`` with
3 fs to spare, because the bank's SS view gives its clock pin::

    timing_type : minimum_period;
    rise_constraint(scalar) {
      values("832.99664");

while the timer, on the same routed bank with the same libraries, constraints
and extraction, gives ``clk period_min = 813.01 fmax = 1230.00``. We wrote the
SS view again from ``signoff-7``'s ``ofi_bank/final.odb`` in a build folder of
its own, as ``flow/views.tcl`` does, and reproduced 832.99664 exactly.

Cause
-----

The figure follows the constrained period up to a point, so we wrote the view
with other periods in the bank's constraints:

============ ============== ===============
Period (ps)  View (ps)      Timer (ps)
============ ============== ===============
700          813.008        813.01
760          813.008        813.01
800          813.008        813.01
820          819.997        813.01
833          832.997        813.01
850          840.073        813.01
900          840.073        813.01
1000         840.073        813.01
============ ============== ===============

So the writer finds 840.07 ps for some path, never states more than the clock
period (less a search step of about 4 ppm), and never less than the timer's
register paths. At 1000 ps, removing the clock uncertainty or CRPR moved the
view and the timer alike, leaving 27.06 ps between them, and with every port
delay removed the view still read 832.997 ps at 833 ps. With placement
estimates in place of the extraction the two agreed (821.41 ps).

False paths narrowed it down. With every SRAM input false the view gave the
timer's 809.17 ps, and with all but ``u_ema_odd`` false it still gave 840.07
ps. Within that SRAM, bit 52 of the write data gives 840.07 ps on its own.
Its only startpoint is the ``out_data[148]`` register, which drives the record
port's net through a buffer and an inverter, and a hold buffer on that same
net drives ``wd_in[52]``. The view gives this port a load table up to 368.64
fF, the maximum capacitance of that inverter (INVx6) at SS.
With the port's net loaded to that total the timer agrees to the picosecond::

    out_data[148] at 368.64 fF total, slack to wd_in[52] 159.927124   (period 1000 ps)
    clk period_min = 840.07 fmax = 1190.37

At the constrained 40 fF the same path needs 460.1 ps. So the writer times the
internal paths with every output at the top of its load table. Changing the
port's load or its limit in the constraints does not move the figure.

Fix
---

``flow/views.tcl`` now replaces the writer's minimum period on each clock pin
with the timer's own figure for the register and SRAM paths, at the loads of
the constraints. It stops with an error if the view isn't in ps, if the timer
gives no figure, or if the clock pin has other than exactly one such arc.
Given constraints that leave no path timed, it stopped as it should::

    views: no minimum period of clk in: clk period_min = 0.00 fmax = inf

Each level and corner of ``signoff-7`` was written again with the new script:

========== ====== ============= ============
Level      Corner Before (ps)   After (ps)
========== ====== ============= ============
ofi_bank   SS     832.997       813.01
ofi_bank   TT     642.078       642.01
ofi_bank   FF     565.918       565.91
frontend   SS     821.707       821.52
frontend   TT     585.745       585.61
frontend   FF     463.952       463.95
========== ====== ============= ============

The bank's SS view differs from the release's in these two values alone, and
its LEF is unchanged. The routed top of ``signoff-7``, read at SS with its
parasitics and the new partition views, has its least minimum-period slack at
``u_frontend/clk``, 11.48 ps. Each bank now leaves 833 less 813.01 ps. With the
release's views the same session gives 0.00 ps at ``u_bank0/clk``, which the
sign-off read as 0.003 ps.

Open
----

The timer prints the figure to 0.01 ps, and the view takes it as printed. No
sign-off or hand-off ran with the new views, and the figures above come from
separate sessions on the release's databases. The engine's own view gives
``clk`` 786.45 ps at SS, below both partitions' figures. It seems to count
the top's own paths alone, which was not examined.

The record bits are a weakness of the bank's layout. 63 of them have 95
inputs on the port's own net, 46 of them SRAM pins, so the top's load on
these pins enters paths that end inside the bank. The bank's sign-off times
them at 40 fF and the engine's flat timing at the load that the top puts on
them, but an integrator who loads them more heavily will not see it in the
bank's view.
