grade-r1: first routed database of speed grade 1232
===================================================

Run ``grade-p2``'s global route went on through detailed routing and the final report in the variant ``grade1232``
at 8 threads, then through the grade's threshold-swap ECO (``grade1232/eco.tcl``) and ``signoff run`` on the ECO's
database. The flow's inputs were those of ``96d8cdb``. The ECO ran twice: the first version also swapped cells of the link
launch chains and was replaced (below), and the second wrote the database that the sign-off run and the views read (the
variant directory ``grade1232_eco2`` of this build, made by the committed ``eco.tcl``).

Route
-----

Detailed routing took 1 h 45 min at 8 threads with a peak of 25.7 GB, and ended with no violation (20,907 after the
first pass, then 3,712, 3,109, 13 and 0). Release 1.0's route peaks at 26.9 GB at 14 threads (run ``release-1.1``),
so two detailed routes do not fit side by side in 48 GB, whatever their thread counts, and ``make signoff`` now runs
each detailed route alone. The flow's final report, with both corners in one session, gave -1.21 ps of setup
(TNS -11.6 ps).

Sign-off's timing on the routed database, before the ECO (``--only timing -D variant=grade1232``):

::

    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.026209 ns (at least 0), u_xbar.wr_row[15]$_DFF_P_/QN to g_bank[2].u_bank.u_ram.u_macro/wmask_in[40]; 72 of 19688 endpoints miss, by 1.53 ns in all
        fail hold/func/FF: -0.00365 ns (at least 0), scan_in[1] to u_rast_if.s1_tag[4]$_DFFE_PP_/SI; 2 of 19670 endpoints miss, by 0.006193 ns in all
    FAIL  electrical   9 of 13 items passed
        fail slew/func/FF: 28 pins over; worst _57309_/B 0.3455 ns (at most 0.32), _57312_/B 0.3454 ns (at most 0.32)

Both the setup miss and the slew misses sit on one net. ``u_xbar.wr_row[15]``, the crossbar's write row register,
drives 114 loads of the bank write masks through a single ``BUFx24`` (``place8079``), whose wire reaches both bank
rows: 79 ps in the buffer and 212 ps of wire to the first gate. The flow's estimate after the tree put the crossbar
to bank class at +23 ps. ``grade1232/paths.tcl`` with the flow's SPEF and the slow corner alone gave the same -26.2 ps
as sign-off, while the flow's own loading of that database and SPEF (``load_design`` of the ORFS scripts) read
-1.21 ps. The cause of that difference was not found. The ECO therefore sets up its session as ``paths.tcl`` does.

ECO
---

- First version: 93 cells of the paths under +10 ps moved to SL, and sign-off's setup passed at every corner. The swaps
  included cells of the link launch chains, and ``output_hold/func/SS`` then failed by 7.6 ps on 11 of the 84 link
  window checks (``u_link.g_group[1].data_q[3]`` to ``blk_d1[3]``). The link pins are a window of ±30 ps met by
  matched chains, and a swap on one chain moves its data against the clock.
- Second version: endpoints at the link pins are left out. 55 cells moved to SL, and the ECO's session read +15.83 ps
  of setup at SS (from -26.21 ps). SLVT stands at 13.5% of the cells.

The ``repair_timing`` threshold move (``-sequence vt_swap``) crashed in the global router's database callback
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) on the routed database, so the ECO swaps with
``replace_cell``, as release 1.0's ECO does.

What stays open
---------------

- Hold at the ``scan_in`` pins: -1.6 ps at SS (``scan_in[13]``), -1.0 ps at TT and -2.8 ps at FF (``scan_in[1]`` to
  ``u_rast_if.s1_tag[4]``), both modes. The flow's hold repair sees both corners in one session and read these paths
  as met. The plan asks for delay cells on the ``scan_in`` paths, so the next run inserts them in the flow.
- Slew on ``net8078`` at TT and FF (26 pins over at FF, worst 0.3445 ns against 0.32). The crossbar's write row
  registers need a fanout tree by location, as ``scan_en`` has (``flow/fanout_tree.tcl``), before the tree step. That
  is also the cause of the setup class that the ECO mended by swaps.

The sign-off run of the ECO's database is recorded in ``grade-r1-signoff``.

.. image:: grade-r1.png

The picture is drawn from the first ECO's database; threshold swaps do not change the layout.
