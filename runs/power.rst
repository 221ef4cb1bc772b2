Power grid and IR drop
======================

The second routed layout (commit 3da1574) missed the static IR limit by a small margin. The
sign-off ir check reported::

    drop/VDD  3.1326 % (at most 3), 21.9 mV at g_outbound[2].u_buffer.u_macro (142.15, 243.648)
    drop/VSS  3.0829 % (at most 3), 21.6 mV at g_inbound[1].u_buffer.u_macro (41.008, 243.648)

The average drop was 2.5 mV, so the worst was local. The eight worst points are all macros of
the top band, each of which takes about 6.5 mW in the check (its Liberty power plus the 2.5 mW
per 256x128 macro that the specification adds). Sorting the solver's branch currents near the
worst macro put the largest ones on M8, up to 4.5 mA in a segment of a 1.6 um strap, as the
current of a macro spread along the M8 straps between the M9 feeds, 21.6 um apart.

We halved the pitch of the M8 and M9 straps to 10.8 um, with the same width and spacing, so
the vias and cut pitches stay as before. To judge it without a new layout, a session read the
final database of 3da1574, removed the grid (``pdngen -ripup``), built the new one and wrote a
database, and ``signoff run --only ir`` read that with the same netlist and activity::

    grid                  VDD drop   VSS drop
    M8, M9 at 21.6 um     3.13%      3.08%
    M8, M9 at 10.8 um     2.28%      2.37%

That trial's database was not routed again, so its figures stand until the full run of commit
111f2ab reports its own. M8 and M9 carry no signal wires, so the change touches no route.
