Umangite-FRI hand-off
=====================

The accelerator's integration gets ``fri_engine`` as a hard block and
``fri_lane`` as the partition placed eight times inside it, each with its
layout, abstract, netlists, extracted timing at both corners, constraints per
mode and scan chains, plus the kit set-up script of the SRAM release.
``make handoff`` collects all of it in ``build/handoff`` from what ``make
signoff`` left in ``build/fri_lane`` and ``build/fri_engine``. It rebuilds no
stage. A missing input stops it, and so does a sign-off extraction that was
made from another layout than the final database.

Files
-----

Each level has its own folder. ``slow`` is the SS corner (0.63 V, 100 C),
``fast`` the FF corner (0.77 V, 0 C) and ``typical`` the TT corner (0.70 V,
25 C).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Made from
   * - ``fri_engine.gds``, ``fri_lane.gds``
     - the final GDS of each level (the top's holds the lanes' GDS)
   * - ``fri_engine.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's final
       database
   * - ``fri_lane.lef``
     - the lane's abstract as the top read it (``build/fri_lane/views``)
   * - ``fri_engine.v``, ``fri_lane.v``
     - the flow's final netlist, without physical-only cells
   * - ``*_physical.v``
     - ``write_verilog -include_pwr_gnd`` on the final database, with taps,
       fill and decaps and their supply connections
   * - ``fri_engine_with_lanes.v``
     - the lane's final netlist followed by the top's, for a flat simulation
       or flat timing
   * - ``*.def``
     - ``write_def`` on the final database
   * - ``*_slow.spef``, ``*_fast.spef``
     - the extraction of the level's sign-off run (``signoff/parasitics``)
   * - ``fri_engine_slow.lib``, ``fri_engine_fast.lib``
     - ``write_timing_model`` on the final layout, one corner a session
   * - ``fri_lane_{slow,typical,fast}.lib``
     - the lane's timing views as the top read them
   * - ``*_slow.sdf``, ``*_fast.sdf``
     - ``write_sdf`` under the functional constraints, one corner a session
   * - ``*_func.sdc``, ``*_shift.sdc``
     - the project's SDC of each mode, read on the final layout and written
       out by ``write_sdc``
   * - ``*_scan.tsv``
     - chain, scan ports, clock, length and where each chain runs
   * - ``*_scan_chains.txt``
     - every chain's flops from ``scan_in`` to ``scan_out``, the lanes' flops
       at the top named under their instance
   * - ``kit/setup_kit.sh``, ``kit/kit_note.txt``
     - the kit set-up script and a note of what its copy of the platform lacks
   * - ``manifest.txt``
     - size and SHA-256 of every file, its level's sign-off run and the commit

The ASAP7 extraction rules have one RC corner, so the slow and fast SPEF of a
level are the same file. The manifest shows the same hash for both.

The sign-off runs extract their own copy of the final database. Before the
SPEF is copied, ``make handoff`` compares that copy with the level's
``final.odb`` byte for byte.

Constraints
-----------

The project's SDC sets its port budgets with a helper of the sign-off command
(``at_mean_arrival``), which integration does not have. We therefore read each
mode's SDC in OpenROAD on the final layout, with the slow and fast corners and
the sign-off's parasitics loaded and the clocks propagated, and write it out
with ``write_sdc``. Every budget is then a number, and each input and output
delay counts from the clock pin of the register nearest the mean clock
arrival at both corners (``-reference_pin``), as in sign-off. ``write_sdc``
gives no units, so the file starts with ``set_units -time ps -capacitance fF``.
The reasons for the timing exceptions stay in the project's SDC under
``constraints/``.

The SDC is taken exactly as the level's sign-off run read it. Its report gives
the SHA-256 of each file, and ``flow/handoff/signed_input.py`` takes the file
from the working tree or from the commit in its history that matches. A
written SDC must then read in OpenSTA against the hand-off netlist alone, with
no warning, and must contain no ``source`` and no path of the sign-off
command.

Timing models
-------------

The top's Liberty models are written one corner per session, since with
several corners loaded the fast model took the slow delays. Their constraints
are the functional SDC above without ``set_driving_cell``, which
``write_timing_model`` would fold into every arc from a port, and without the
clock uncertainty and the on-chip variation derate, which the accelerator
applies to the model itself. The lane's views were made the same way by
``make lane-views``. The SDF holds every arc of the netlist, so the one written
under the functional SDC also serves shift mode.

Manifest
--------

``manifest.txt`` opens with the commit (``git rev-parse HEAD``, and "dirty"
when the working tree has uncommitted changes) and one line per level from its
``signoff/report.json``. A level reads SIGNOFF PASS only when the run's
verdict was PASS and its report names the very ``final.odb`` and
``final.gds`` that were handed off. Otherwise the line starts with NOT SIGNOFF
PASS and gives the reason. Inputs of the run that changed since (RTL or
constraints of a later pass, for example) are listed as well. Each file then
has a row with its size in bytes, its SHA-256, its level's run and the commit.
A file in ``build/handoff`` that this hand-off did not make fails the target,
so no stale view is handed over.

The last hand-off was collected from run fri_engine pass 13's build, in
which both levels ended in SIGNOFF PASS, before the register file's
core-reset change and the shift-mode constraints with ``scan_en`` free: 34 files, both levels' lines
SIGNOFF PASS, and the withdrawn-shape check read 349 files and found no
reference. Its manifest is committed as runs/handoff_manifest.txt. The
manifest's commit is that of the checkout in which ``make handoff`` runs
(``ab11765``); the build was made in the same checkout at ``6e1b469``, and
the commits between change only run records and runs/signoff.csv, which no
stage reads.

The withdrawn 256x128 shape
---------------------------

The memory compiler release withdrew the 256x128 shape, and each bank uses two
``fakeram_256x64`` macros instead. ``flow/kit/setup_kit.sh`` builds the
run-time platform from the stock one without ``fakeram_256x128``: it deletes
the shape's LEF, Liberty and Verilog views and every line that names it in the
other files, so that any reference fails at link. ``make test-kit`` shows that
link failing in Yosys and OpenROAD. ``kit/kit_note.txt`` lists the files that
the copy lacks against the stock platform.

``flow/handoff/check_withdrawn.py`` looks for the shape in the files
themselves. It fails on any name that contains ``256x128`` in either case
(``fakeram_256x128``, ``fakeram7_256x128``), and on any file that it cannot
read.

=======================  ==========================================================
Kind                     How it is read
=======================  ==========================================================
netlist, DEF, LEF,       as text, which must decode as UTF-8, compressed files
Liberty, SDC, SPEF       unpacked
GDS, OASIS               structure names through KLayout's Python module, and the
                         raw bytes
OpenDB                   raw bytes
=======================  ==========================================================

Folders given as arguments are read file by file. Under ``--outputs`` only the
kinds above are read, and logs and reports are left out. ``make handoff``
reads the hand-off, the kit copy ``build/kit/asap7`` and the outputs of both
levels, less the sign-off command's own folders. Only ``kit/setup_kit.sh`` and
``kit/kit_note.txt`` may name the shape, because they remove it. A view or
netlist can never be allowed.

``make test-handoff-check`` plants a reference and damaged files in copies
under ``build/handoff/work/test``, runs the check on each, and requires it to
fail with the cause named. It then runs the check on the real hand-off, which
must pass.

=====================  =======================================================
Case                   Planted
=====================  =======================================================
``text``               one ``fakeram_256x64`` instance of ``fri_lane.v``
                       renamed to ``fakeram7_256x128``
``layout``             a ``fakeram7_256x128`` structure placed in
                       ``fri_lane.gds``
``unreadable_gds``     the GDS cut after 200 kB
``unreadable_text``    bytes that are not UTF-8 in a netlist
``unreadable_gzip``    a compressed Liberty view cut short
``unreadable_link``    a LEF that links to nothing
=====================  =======================================================

CI runs ``ci-withdrawn``, the same check on what CI builds: the kit copy, the
lane's build folder through global placement and the top's early netlist.

Running
-------

``make handoff`` runs up to four sessions at a time (``HANDOFF_JOBS``), each
on one thread. On the present build it took about two minutes from an empty
``build/handoff``, the top's sessions taking about a minute each. It remakes a
view only when one of its inputs or scripts changed, and it writes the
manifest and runs the check every time.
