Outlines, clock tree and routing of the partitions
==================================================

These runs (P7 to P12 of the run table) resized the partitions for 51%
starting utilization and took the bank and the engine through their clock
trees. The bank went on to global and detailed routing. The top was not run
in this series.

Outlines
--------

The floorplan content was measured on each level's floorplan database
(cells, taps and macros, in um2): bank 3,714 + 67 + 5,618 = 9,399 and engine
2,177 + 69 + 562 = 2,808. At 51% the bank needs 18,440 um2 of core, which is
522 rows, so the bank became 132 x 142.08 um (51.0% at the floorplan). The
engine at full height would need a core 18.7 um wide, so it was set to
19.8 x 296.16 um (50.9%). With the final drop's 8% more logic the bank comes
to 52.5% and the engine to 54.2%.

The 19.8 um engine does not route. Global routing stopped converging, and a
ten-iteration run showed why::

  Layer  Resource  Demand  Usage   Overflow
  M3     181683   172318   94.85%  33179
  M4     132938    28013   21.07%  7
  M5     141169   109174   77.34%  15958
  M6      90519     1978    2.19%  6

Nearly every engine net runs along the spine (acks and messages at the north
end, banks 0 and 1 at the top, 2 and 3 at the bottom, the handler entry and
register files at mid-height), so the vertical layers carry it all. The same
netlist in a 30.5 um engine routed globally with an overflow of 30 after ten
iterations (M3 at 49.8%), at 32.6% utilization. The engine therefore needs
about 30 um at full height, which misses the 51% start, or a shorter spine,
which widens the top's channels beyond 12 um. This is open, with the engine
outline still at 19.8 um in the settings.

Clock tree
----------

The first tree put the engine's root buffer at the centre of its sinks,
about 150 um up the spine, so the clock port's driver charged a 27 fF wire
(218 ps slew, 121 ps delay) and hold repair gave up (RSZ-0064 at -49.9 ps
at FF). A BUFx12 entry buffer is now placed beside each partition's clock
pin, and the tree is built from its net.

==========================  ================  ===============
after the tree               bank              engine (19.8 um)
==========================  ================  ===============
setup WNS / TNS (SS)         -20.0 / -311.5    -2.7 / -14.0
hold SS / FF                 +28.3 / +8.9      +22.7 / +8.9
hold buffers                 759               2,132
utilization                  51.7%             56.3%
setup skew at SS             90.6 ps           95.6 ps
==========================  ================  ===============

Most of the engine's hold buffers sit on its input ports, whose minimum
delay counts from the mean clock arrival while the far end of the spine is
clocked about 90 ps later.

Bank routing
------------

Global routing of the bank has no overflow (M2 29%, M3 38%, M4 18%, M5 14%,
M6 19%, 311,880 um of wire).

======================  ======================  ==============
bank stage               setup WNS / TNS (SS)    hold SS / FF
======================  ======================  ==============
clock tree               -20.0 / -311.5          +28.3 / +8.9
global route             -28.4 / -235.6          +19.6 / -4.7
after repair             -7.6 / -38.9            +25.9 / +7.7
======================  ======================  ==============

The first detailed route stopped at once with "DRT-0509 -bottom_routing_layer
is deprecated"; the layers now come from set_routing_layers. Its first
iteration left 12,112 violations, mostly on M2 (end-of-line keep-out 4,248,
shorts 937), and took 16 minutes on four threads. The run had not finished
when this record was written, so no DRC count, GDS or sign-off verdict of
the bank exists yet.

Not run: the top's clock tree and routing, the flat clock script, any GDS,
and any whole sign-off run.
