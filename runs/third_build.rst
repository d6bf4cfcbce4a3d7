The partitions made a third time, and a trial route of the top
===============================================================

Commit cee403c. The build folder was empty again at the start of this
working session, as at the start of the two before it, so the top could
not be laid out with the trunk rule of commit b229560 before the
partitions were made again. From an empty folder the top's layout, its
sign-off, the respin and stepping B's sign-off run as one chain of about
18 hours, longer than a session, so this round made the partitions again
and routed a trial of the top to test the trunk rule on its own outline.

The partitions made again
-------------------------

``make fft_lane-final fft_lane-eco`` and the split's ran from the
committed files at four threads each, with the inputs of lane-16 and
split-16 (the flow and ECO files last changed at e441366). Their detailed
routes ended as before:

=========  ===============  ==========  ============  ===============
level      detailed route   violations  wire (um)     peak memory
=========  ===============  ==========  ============  ===============
fft_lane   1:34:43          0           352,775       17.4 GB
fft_split  55:15            0           270,189       13.9 GB
=========  ===============  ==========  ============  ===============

The wire lengths equal the previous rebuild's to the micron.
The ECOs ran after them. The split's first round took 81 minutes and its
second 53 minutes, both routing to no violation, and the second round's
SLVT count is split-16's (14,624 of 53,426 cells). Its threshold round
then ended and the split's ECO stamp was written. The lane's first round took
60 minutes to no violation (its own extraction: setup -5.0 ps at SS,
hold +11.6 ps at FF, 17,291 SLVT cells of 64,297), and its second round
was stopped in its route at 15:34 to give the trial route below the
memory that it needed. So this rebuild has no lane ECO stamp, no slack-only
sign-off run was made on either partition, and the partitions still stand
on lane-16's and split-16's sign-offs at fc425e1.

A trial route of the top
------------------------

The top's flow ran on the partitions' floorplan views
(``PARTITION_STAGE=2_floorplan``, the views that CI synthesizes the top
on) at six threads, beside the partitions' flows, to see the trunk rule
on the top's own outline and trunks before the partitions' final views
exist. The views carry no clock tree and no wire, so the trial's timing
and the trunks' balance say nothing of a real layout, and its database
is not a layout of the top. The clock routes step gave the rule its new
widths and found no layer where the LEF's table asks more than the rule
keeps, so neither FLW-925 nor FLW-926 stopped it::

  clock_routes: clock_trunk on M4 from width 0.048 to 0.024
  clock_routes: clock_trunk on M5 from width 0.048 to 0.024
  clock_routes: clock_trunk on M6 from width 0.064 to 0.032
  clock_routes: clock_trunk on M7 from width 0.064 to 0.032
  clock_routes: 8 trunk nets take the clock_trunk rule

The global route stage's repair took 5,327 s on 887 slew violations,
which the floorplan views' unplaced pins cause, and its timing repair
then started from a worst slack of -9,307.6 ps at
u_lane_gate2/u_cell/ENA. That figure was not looked into, since the
views are not timed on placed cells. The stage was stopped there, and the
global route and detailed route ran again from the clock tree database
with ``SKIP_INCREMENTAL_REPAIR=1`` (no repair), at six threads for the global route.
The global route ended with no overflow and 819,224 um of wire.

The first detailed route, at seven threads beside both partitions' ECO
routes, reached 80% of its first iteration with 10,872 violations and
was stopped by a guard at 2.4 GB of free memory, to keep the partitions'
routes alive. The second, at nine threads after the lane's ECO was
stopped, ended its first iteration with 16,862 violations (at nine
threads the router's batches differ from the first attempt's) and its
second with 2,695 and its third with 1,808. It was in its fourth
iteration when the working session's landing time came, so it did not
end, and neither the trunk spacing probe
(flow/fft_engine/trunk_spacing_probe.tcl) nor sign-off's routing check
was run on it. Whether the router keeps other nets at the table's
spacing beside the new trunks is therefore still untested.

What was not run
----------------

The top's layout on the partitions' final views, its ECO, sign-off and
own checks, stepping B's respin and sign-off, the hand-off views and the
``--release`` runs. The trunk rule's effect on the trunks' balance and on
the core domain's skew is still unmeasured, since the trial's views carry
no clock tree.
