Metal-only ECO on the top
=========================

A metal-only ECO changes the routed top's connections without moving,
adding or removing a cell. It joins spare cells, placed with the release,
into the nets that the change needs, and reroutes only the nets whose pins
change. Every other wire, every cell and the fill stay as released, so the
masks from Via3 up can be reused.

The stage starts from the top's final routed DEF and an edit list in
``eco/``. It writes the patched DEF, the GDS, the netlist and the extracted
parasitics of each corner into ``build/rssi_mapper_eco/EDIT/``, where EDIT
is the edit list's name without its extension::

   make eco-metal-top ECO=eco/inverter_pair.txt
   make eco-signoff-top ECO=eco/inverter_pair.txt

Both targets are in ``flow/rssi_mapper/eco.mk``. ``ECO_START`` names another
start DEF (the release's ``build/rssi_mapper/6_final.def`` by default).

Spare cells
-----------

Each spare cluster ``spare_cNNN`` holds inverters, two-input NAND and NOR
gates, AOI22, OAI21, two-input multiplexers and XOR gates, a ``buf_4`` and
a scan flop (``sg13g2_sdfrbpq_1``), named ``spare_cNNN_KIND_N``. Their
inputs are tied low by ``sg13g2_tielo`` cells ``spare_cNNN_tie_N``, each
driving a net ``spare_cNNN_low_N``, and their outputs are open. A spare's
input must be disconnected from its tie net before it is connected
elsewhere. The tie net is then rerouted like any other changed net.

Edit lists
----------

An edit list holds one edit a line. Text after ``#`` is a comment. Names
are written as in the netlist, without the DEF's backslashes.

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``create_net NET``
     - adds a net without pins
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts a free pin on the net
   * - ``resize INST MASTER``
     - gives the cell a master with the same pins, in the same place

The edits are applied in order. A connect to a pin that is on a net, a pin
that the cell's LEF lacks, or a changed net left with other than one driver
stops the stage. A net left without pins stays in the DEF. A resize keeps
the cell's origin, so a larger master overlaps its neighbour, which the stage
reports, and its pins may lie where the held wires leave no way in, which
stops the route. A resize changes the base layers and is not a metal-only
change.

Method
------

``scripts/eco_def.py apply`` applies the edits to the start DEF and lists
the changed nets: those whose pins changed and those on a resized cell. It
refuses a changed net whose present wires lie above Metal3, since taking
them up would change a layer that the ECO keeps. It writes two DEFs. The
patched DEF is the start DEF with the edits made and the changed nets
without wires. The scratch DEF is the patched DEF with every other net
moved to the special nets and its wires, vias and patches written as
special shapes that cover exactly the same metal. A patch whose sides are
both odd in database units is written as two overlapping rectangles one
unit narrower, because the DEF reader takes special rectangles only with
one even side.

``flow/rssi_mapper/eco_metal.tcl`` reads the scratch DEF, in which only the
changed nets are regular nets, and routes them globally and in detail on
Metal2 and Metal3. The router can neither move nor rip up special wires,
which it would do to the neighbours of a regular net. Antenna violations
are cured by metal alone, since a diode would be a new cell, and the
router's options for that are kept with the tools. A route that leaves rule
violations, or antenna violations on the routed nets, stops the stage.
``scripts/eco_def.py splice`` then puts the routed nets into the patched
DEF, so that every other net keeps the start DEF's text exactly.

``flow/rssi_mapper/eco_final.tcl`` reads the final DEF and writes the
database and the netlist without fill, taps and diodes. The GDS is merged
by the stock flow's KLayout step in the ECO's folder, so that the
technology file finds the LEFs relative to the DEF, and its vias are
counted against the DEF. The parasitics of each corner are extracted as in
the top's final timing. ``scripts/eco_def.py compare`` last compares the
start and final DEFs cell by cell, net by net and layer by layer, and fails
the stage if a cell moved or a net outside the changed ones differs.

Results
-------

.. list-table::
   :header-rows: 1

   * - file in ``build/rssi_mapper_eco/EDIT/``
     - contents
   * - ``6_final.def``, ``6_final.gds``, ``6_final.v``
     - the layout, its stream and its netlist without fill, taps and diodes
   * - ``parasitics/final_CORNER/rssi_mapper.spef``
     - extracted parasitics of each corner, at sign-off's capacitance scale
   * - ``timing_final_CORNER.log``
     - setup and hold on the extracted wires
   * - ``nets.txt``
     - the changed nets
   * - ``compare.json``
     - cells added, removed, moved and resized, the changed nets and each
       layer's shapes and wire before and after
   * - ``eco.log``
     - the edits, the route's counts, the times of the steps and the
       comparison

Sign-off
--------

``signoff/rssi_mapper_eco.toml`` holds the top's limits and configuration
with the ECO's layout as its files, chosen by ``-D edit=EDIT``. Its
``[frozen]`` table takes the release's routed DEF as the start and keeps
the ports, pins and their order, the outline, the clock tree and the base
layers (the same cells in the same places, fill included), and every layer
from Via3 up. ``make eco-signoff-top`` runs the routing, antenna,
equivalence, RTL, frozen and timing checks on the ECO's layout.
