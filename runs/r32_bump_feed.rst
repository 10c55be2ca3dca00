.. ===========================================================================
.. r32_bump_feed.rst  Grid fed at the chip's bumps
.. ===========================================================================

================================
r32 Grid fed at the chip's bumps
================================

Run r32 laid out the base level once with the new top of the power grid and
ran sign-off's power and IR checks on it (signoff run --only power,ir), with
the feed file written from that layout. RTL and the rest of the flow were
those of release 1.5.

Cause
=====

Sign-off took its IR sources from a feed file whose generator assumed a
chip grid of east-west straps every 30 um dropping a via stack onto every
M9 strap of the block: 50 VDD and 55 VSS points, one on each strap at five
heights. The specification's power grid section gives ten bumps for each
net instead, at x = 15 and 75 um (VDD) and x = 45 and 105 um (VSS), and an
ASAP7 chip has no metal above M9 to build such straps. The M9 straps, at a
10.8 um pitch from x = 5.08 um, lay under none of the bump columns, so the
block could not be fed at its bumps at all, and release 1.5's IR figures
(1.09% and 1.18% at the two levels, VDD only in the README) held only for
the assumed grid.

Fix
===

scripts/feed_points.py now writes one feed point for each bump over the
core, on the M9 strap of its net centred under it, and fails on a bump that
has no such strap. The grid's top is laid for feeding at the bumps alone:

====== =================================== ===================================
Layer  Release 1.5                         Run r32
====== =================================== ===================================
M8     1.6 um, a pair every 10.8 um        1.6 um, a pair every 5.4 um
M9     1.6 um, a pair every 10.8 um        1.8 um every 3 um, VSS VSS VDD VDD
                                           in every 12 um
feed   50 VDD and 55 VSS points on all     10 VDD and 10 VSS points, at the
       M9 straps                           bumps
====== =================================== ===================================

M9 straps stay below the deck's 2 um width limit (M9.W.5). The feed file
of the base layout puts every bump on a strap of its net.

Results
=======

Sign-off's IR check of run r32 on the base layout, at the workload's power
(34.115 mW)::

    PASS  ir           2 of 2 items passed, 559 s
          note: static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 10 points of power.sources
    drop/VDD  1.1491 % (at most 2.5), 8.04 mV at u_fifo3.u_mem_hi.u_macro (74.54, 18.576)
    drop/VSS  1.1719 % (at most 2.5), 8.2 mV at u_fifo1.u_mem_hi.u_macro (74.54, 92.544)

=============== ========================= ============================
Figure          Release 1.5 (run r31)     Run r32
=============== ========================= ============================
feed            assumed chip straps       bumps of the specification
VDD drop        1.09%                     1.149% (8.04 mV)
VSS drop        not reported              1.172% (8.20 mV)
limit           3.0%                      2.5%
=============== ========================= ============================

The worst points lie on the memories' supply pins, whose current is the
largest of the block. make feed-points-case shows the feed script failing
on a grid whose VDD strap has left the bump column at x = 75 um. The grade
was not laid out in this run; its figures come from the release run.
