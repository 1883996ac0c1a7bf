.. ==========================================================================
.. README.rst: metal-only ECO patches and their RTL changes
.. ==========================================================================

=========================================
Auction scheduler: metal-only ECO patches
=========================================

A patch names the changes that ``make metal-eco`` makes on the spare cells
of the released database. The stage reads ``ECO_PATCH`` (default
``eco/rehearsal.patch``), routes again only the nets that the patch changes
and writes its views and ``metal_eco.rpt`` to ``ECO_OUT`` (default
``build/metal_eco``). ``make signoff-eco`` judges the result against the
release database.

Format
------

One action a line, run in order. ``#`` starts a comment; a comment after
an action is its reason, which the stage prints with it. A pin is
``INSTANCE/TERM``, where ``INSTANCE`` is a database name with its escapes
(``u_lane.count\[3\]``) or the name that a ``use`` line gave a spare.

==========================================  ===================================================
Action                                      Effect
==========================================  ===================================================
``use NAME KIND``                           the free spare of ``KIND`` nearest the cells that
                                            the patch connects it to, known as ``NAME``
``use NAME KIND near INSTANCE``             the free spare nearest ``INSTANCE``
``use NAME KIND at X Y``                    the free spare nearest the point (um)
``net NAME``                                a new net
``connect PIN NET``                         ``PIN`` moves onto ``NET``, which must exist
``disconnect PIN``                          ``PIN`` leaves its net
``tie PIN low``, ``tie PIN high``           ``PIN`` moves onto the nearest cluster's tie net
``untie PIN``                               ``PIN`` leaves its tie net
==========================================  ===================================================

Kinds are ``nand2 nand3 nor2 nor3 inv aoi21 aoi22 oai21 oai22 xor2 xnor2
buf dff``. A spare is free while its logic inputs (a flop's ``D``) are
on tie nets, and spares are taken in the order of the ``use`` lines. A
spare flop may sit in a scan chain; it stays there.

After the last line, an existing cell whose outputs the patch left open
keeps its place, its inputs move to the nearest cluster's tielo net and its
outputs stay open; any other input that the patch left without a net is
tied low too. The stage stops on a net with more than one driver or a
loaded net with none, and it adds, removes or moves no cell.

RTL changes
-----------

The RTL change that a patch stands for is kept here as a ``git diff``
from the repository's root (``eco/NAME.diff``). Every such file is applied
to a copy of the RTL before the netlist for sign-off's ``equiv`` is
synthesized, so a patch and its RTL change are committed together.

``rehearsal.patch`` is written by ``scripts/eco_rehearsal.tcl`` (``make
eco-rehearsal``) from the release database. It builds one register and a
few gates of its input cone again on spares, with the same function, so it
has no RTL change.
