Tisdale-TRK hand-off views
==========================

``tisdale_trk`` goes to chip integration as one hard macro. Its views are
written from one routed database, by default the timing ECO's
``6_1_eco.odb``, and from the parasitics that sign-off extracted from that
database. Nothing in the hand-off is edited by hand, so a new database only
needs ``make handoff`` again.

Views
-----

Every view lands in ``HANDOFF_OUT`` (``build/tisdale_trk/handoff`` unless
you set it) under the block's name.

====================================  ===========================================
file                                  content
====================================  ===========================================
``tisdale_trk.gds``                   the stage's own GDS, with fill cells, the grid
                                      on Metal5 and TopMetal1 and nothing on
                                      TopMetal2
``tisdale_trk.lef``                   abstract: outline, every signal pin on its
                                      layer and place, the ``VDD`` and ``VSS``
                                      TopMetal1 straps, and obstructions on Metal1
                                      to Metal5 and TopMetal1 over the whole block
                                      except the pins and the north-west keep-out
``tisdale_trk.v``                     gate-level netlist without supply pins or fill
``tisdale_trk.pg.v``                  the same netlist with ``VDD`` and ``VSS``
``tisdale_trk_func.sdc``,             constraints of the functional and scan shift
``tisdale_trk_shift.sdc``             modes
``tisdale_trk_<corner>.spef``         sign-off parasitics at ``slow_1p08V_125C``,
                                      ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``tisdale_trk_<corner>.lib``          timing model of the functional mode at each
                                      corner
``tisdale_trk_shift_<corner>.lib``    timing model of the shift mode at each corner
``power.txt``                         standard-cell power of the ``workload``,
                                      ``idle`` and ``e1_four`` runs, and both ratios
``summary.txt``                       list of the views, the check verdicts, the
                                      tools' warnings and the power figures
====================================  ===========================================

The keep-out is taken from the database's own blockage, so the LEF leaves
open exactly the area that the floorplan reserved for the RF synthesizer. The
cells along its east edge draw their well and implant 0.24 um beyond their
outlines, so those two layers reach that far into it. No cell outline, SRAM,
wire or via does. The GDS has fill cells in the rows but no metal density
fill, which the chip's fill is expected to cover.

The LEF carries no antenna data. Put an antenna diode beside each gate that
the block drives and at each of its inputs at the chip, as for any OpenROAD
abstract.

Constraints
~~~~~~~~~~~

The SDC files are the project's ``constraints/func.sdc`` and
``constraints/shift.sdc`` with one change. In the project, every port budget
counts from the mean clock arrival at the block's registers, through a helper
of the sign-off installation. In the hand-off copy each budget names instead
the register whose clock arrival lies nearest that mean at every corner, as a
``-reference_pin``, and the clocks are propagated. The copy then stands
alone and times the ports exactly as the block was closed. Its header gives
the mean clock arrival of each clock at each corner, which you need when you
budget the paths outside the block.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session with
its corner alone, because with several corners loaded the tool gives every
model the slow corner's clock-to-output, which hides hold misses at the chip. The session reads the mode's hand-off SDC
without ``set_driving_cell``, since the model would otherwise count the
driving cell into every arc. The functional models give setup and hold
arcs for the inputs, clock-to-output arcs for the outputs and the clock tree
latency of both clocks. ``scan_in``, ``scan_en`` and ``test_mode`` have no
arcs there, because functional mode cuts or holds them, so use the shift
models to time the scan chains. ``VDD`` and ``VSS`` are declared as supply pins.

Rebuilding
----------

``make handoff`` rebuilds what is out of date, checks every view, runs the
power ratios and writes ``summary.txt``. The other targets are
``handoff-views`` (the views alone), ``handoff-check`` (the views and their
checks), ``handoff-power`` and ``handoff-bad``.

======================  ====================================  =============================
variable                meaning                               default
======================  ====================================  =============================
``HANDOFF_STAGE``       stage whose database is handed off    ``6_1_eco``
``HANDOFF_BUILD``       folder that holds the stage           ``$(OUT)``
``HANDOFF_OUT``         folder that receives the views        ``$(OUT)/handoff``
``HANDOFF_SPEF_DIR``    sign-off parasitics of the stage      ``$(SIGNOFF_OUT)/parasitics``
``HANDOFF_THREADS``     threads of each OpenROAD session      2
``HANDOFF_POWER_CPUS``  CPUs for the power run (``taskset``)  all
======================  ====================================  =============================

For the stage ``6_final`` the parasitics default to ``$(ROUTED_OUT)/parasitics``.
``SPEF_DIR`` is not used here, because it feeds the ECO stage's record of its
inputs, and setting it would run the ECO again. With ``HANDOFF_BUILD`` left at
``$(OUT)``, the stage itself is rebuilt first if its inputs have changed, as
for every stage target. To hand off a database from another folder without
that, for example:

::

    make handoff HANDOFF_BUILD=build/route HANDOFF_SPEF_DIR=build/route/signoff_eco/parasitics

The run takes about 10 minutes for the views and 10 to 20 minutes for the
power runs, which reuse their testbench build when the netlist has not
changed. A missed power limit is reported as ``POWER FAIL`` in the last line
of ``summary.txt`` and does not fail the target, because the views of the
best routed database are handed off either way. A failed read-back check
fails it.

Read-back checks
----------------

Each check reads a written view back with a tool other than the one that
wrote it, prints ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL`` and exits
non-zero on a failure. A check that cannot read its view fails. The logs are
in ``checks/``.

===========  ===============================================================
check        what it proves
===========  ===============================================================
pins         The LEF's signal pins have exactly the names and directions of
             the ports of ``tisdale_trk.v``, its supply pins those of the
             extra ports of ``tisdale_trk.pg.v``, and every signal pin
             reaches the outline.
gds          The GDS has one top cell, ``tisdale_trk``, whose extent equals
             the LEF outline. Its rows hold fill cells, TopMetal1 lies under
             every supply pin of the LEF, Metal5 straps cross every SRAM,
             nothing in the whole hierarchy is on TopMetal2, and no cell
             outline, SRAM or wire lies in the keep-out.
liberty      Each of the six models reads into OpenSTA, has a cell
             ``tisdale_trk`` with every port of the netlist in the same
             direction and no other, and has setup, hold and clock-to-output
             arcs. The log counts the arcs by kind.
sdc          Each mode's SDC stands alone (no ``source``) and reads into
             OpenSTA on ``tisdale_trk.v``, with the slow Liberty of the cells
             and SRAMs, without a single warning.
===========  ===============================================================

The sessions that write the views check more on the way. The abstract is
refused if a pin lies in the keep-out. A timing model is refused if a driver
that has a load carries no parasitics, which shows a SPEF of another
database. The SDC copy is refused if the project's file uses the mean-arrival
helper in any way other than the one that the copy replaces.

``make handoff-bad`` shows that every check can fail. It writes a LEF
without the pin ``m_axis_tready``, a GDS 10 um wider than the LEF, a slow
model without the port ``m_axis_tready`` and a functional SDC that names a
port ``m_axis_tready_spare``, runs the matching check on each, and fails if
any of them passes or ends without its verdict.

Power
-----

``power.txt`` comes from the project's own power target (``make power``),
run on the stage's netlist with the typical hand-off SPEF: three
20,000-cycle testbench runs, reported at the typical corner for standard
cells alone. It gives each run's total and its split into registers, logic
and clock network, and both ratios against the specification's limits (idle
at most 15% and four E1 channels at most 30% of the workload). The power
scripts give no split by unit.
