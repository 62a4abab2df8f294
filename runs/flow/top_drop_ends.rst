Static drop of the top at the die's ends
========================================

The own drop analysis of the closure build read the top over its 1.5%, at
slice landings at the two ends of the die:

.. code-block:: text

   drop: dqe_top VDD 1.701% (11.91 mV) at drop_tap.u_slice3.VDD.212 (428.5560, 130.0000), 0.25635 W, fed at 640 sources, limit 1.5%: FAIL
   drop: dqe_top VSS 1.710% (11.97 mV) at drop_tap.u_slice0.VSS.19 (8.6520, 59.2800), 0.25635 W, fed at 640 sources, limit 1.5%: FAIL

Cause
-----

The landings' drops from that run's ``VDD.voltage.csv`` and
``VSS.voltage.csv``, taken in bands of 20 um along the die (a scratch
script, not committed), show that only the last band of each rail stands
out:

.. list-table:: Drop at the slice landings, closure build (mV)
   :header-rows: 1

   * - band
     - VDD worst
     - VDD mean
     - VSS worst
     - VSS mean
   * - x 0 to 20 um (slice 0)
     - 7.10
     - 3.27
     - 11.97
     - 7.41
   * - x 20 to 420 um, worst band of each column
     - 9.72
     - 2.04 to 4.52
     - 10.21
     - 2.18 to 4.53
   * - x 420 to 440 um (slice 3)
     - 11.91
     - 7.64
     - 7.26
     - 4.11

The bump plan then held each rail on a square lattice of 43.2 um with the
VSS lattice shifted by 21.6 um both ways. The VDD columns lay at
x = 15.12 to 403.92 um and the VSS columns at 36.72 to 425.52 um, so the
die's east end (440.21 um) was 36.3 um from the nearest VDD bump and its
west end 36.7 um from the nearest VSS bump, against 14.7 um for the other
rail. The current of the slices' outer columns reached them sideways along
M8, whose straps were already 2.0 um, the widest the kit allows (MAXWIDTH
2.0 in the technology LEF), at one a net every 10.88 um.

Trials
------

Each trial ran the own analysis on the routed top of the closure build with
a case script (``DROP_CASE``, not committed) that changed the feed points
or the widths of the M8 or M9 shapes in the session only. A widened strap
keeps its vias, so it stands for the same metal in more straps.

.. list-table:: Trials on the closure build's top (own analysis, slices at 55.19 mW)
   :header-rows: 1

   * - trial
     - VDD
     - VSS
     - worst place
   * - as built
     - 1.701%
     - 1.710%
     - landings at the die's ends
   * - same bump sites, rails alternating along diagonals
     - 1.717%
     - 1.653%
     - tag table 1, slice 3
   * - M9 straps of 3.0 um
     - 1.624%
     - 1.597%
     - landings at the die's ends
   * - M8 metal as 3.4 um a strap
     - 1.464%
     - 1.491%
     - landings at the die's ends
   * - M8 metal as 4.0 um a strap
     - 1.409%
     - 1.441%
     - landings at the die's ends
   * - a bump in every row of the first and last columns
     - 1.389%
     - 1.445%
     - slice 1, slice 0 landings
   * - the same, with M8 metal as 3.4 um a strap
     - 1.312%
     - 1.357%
     - slice 1, slice 0 landings

The diagonal assignment put half of each rail's bumps over a single M9
strap of their rail instead of two, and lost more than it gained. M9 adds
little, since the current must go sideways along M8.

Fix
---

Both changes that the trials singled out went into the grid stage
(``flow/dqe_top/grid.tcl``, commit ``5ec14a4``):

* Bumps: the lattice of half the bump pitch keeps its rows of VDD and VSS in
  turn, each rail's bumps 43.2 um apart along its rows, and now holds a bump
  in every row of its first and last columns, 44 bumps a rail. Both rails
  then have bumps at both ends of the die. At those two columns the nearest
  bump of the other rail is 21.6 um away instead of 30.5 um. The
  integration notes (section Power) state the plan, and ``make
  feed-sources`` wrote the 672 feed points a rail into the top's sign-off
  configuration.
* M8: each net has a second M8 strap 2.72 um above each of its straps, with
  vias to every M7 and M9 strap of its net that it crosses and a pin shape
  like the first. All M8 straps are 1.7 um wide, 1.02 um apart, the spacing
  that the technology LEF asks between wide straps being 1.0 um.

Result
------

The top rebuilt with both changes at four threads, in a build whose slice
had an early version of the tree trims, with its instance table from
``signoff run signoff/dqe_top.toml --only power`` (which stops on the
locked macro power as before, after writing the table) and each slice drawn
by the closure build's current map:

.. code-block:: text

   grid: 32 second M8 straps with 2800 vias to M7 and M9
   grid: VDD fed at 672 points under 44 bumps
   grid: VSS fed at 672 points under 44 bumps
   drop: dqe_top VDD 1.347% (9.43 mV) at clkmacro29747 (217.9440, 37.5300), 0.25581 W, fed at 672 sources, limit 1.5%: PASS
   drop: dqe_top VSS 1.354% (9.48 mV) at drop_tap.u_slice0.VSS.149 (64.8120, 59.2800), 0.25581 W, fed at 672 sources, limit 1.5%: PASS

Its flow timing: core_clk setup +28.0 ps and ft_clk +41.2 ps at SS, core_clk
hold +11.5 ps at FF, no routing violation. The release build (``ab3406a``,
with the trimmed slice) reads 1.331% on VDD and 1.357% on VSS in the top and
2.152% and 2.239% with the slice added, and sign-off's drc passed on the new
M8 straps in its windows (run record Release sign-off runs).

Not checked: the deck's spacing of the new M8 straps is judged by sign-off's
drc on the windows it draws only. The bump plan's pitch and pad are the
project's statement of the chip's supply, not a package design, and its
first and last columns put bumps of the two rails 21.6 um apart.
