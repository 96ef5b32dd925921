slc_bank: placement at 938 ps
=============================

Four runs of ``make place-bank`` (synthesis, floorplan, scan swap and
stitching, timing-driven global placement, repair) decided the bank's RTL
and outline. The picture is ``slc_bank_place.png`` (``make image-bank``, run
bank-place-4).

Long paths
----------

The first placement of the real bank (bank-place-1, RTL of before commit
6707930) missed by 234.6 ps before repair. The failing paths
(``build/slc_bank/place_unrepaired.tsv``) were all into SRAM pins::

    rmw_way -> tag SRAM wd_in            -234.6 ps  9 gates, 457 ps of logic
    check_data -> data SRAM ce/addr      -136 ps    14 gates over 360 um
    stage_pair -> raw_data               -112 ps    499 ps of buffering

At commit 6707930 (bank-place-2) the worst was -93.1 ps: the SEC-DED encode
of the rewritten tag row sat between its register and the tag SRAMs' data
pins, and the data check-bit encode before the check macros. Commit 6845202
registers the encoded tag row and check bits, so that the SRAM pins are
driven straight from flops, and takes the pair enables straight from the
tag-check registers. Tag row writes take one more background cycle; the
port timing did not change. Before repair the bank then missed by 28.4 ps
(bank-place-3).

Outline
-------

The bank's cells grew 13% with those registers, and at the plan's 150 um of
height the flow's 54% needed 416.4 um of width, which would have left the
hub about 34 um of the 1,740 um strip. Commit 2c9ce11 raises the bank to
576 rows (155.5 um), so that it holds 54.7% at 400.9 um. The strip becomes
1,740 by 359 um (4.8:1).

================================= ============== ===============
figure                            bank-place-1   bank-place-4
================================= ============== ===============
synthesized cells                 23,911         27,740
die (um)                          409.5 x 150.1  400.9 x 155.5
WNS before repair (ps)            -234.6         -14.8
TNS before repair (ps)            -2,925         -14.8
worst slack after repair (ps)     +36.1          +64.5
utilization                       54.6%          54.7%
scan chains                       4 x 1,496      4 x 1,671
SLVT share after placement        18.9%          9.2%
================================= ============== ===============

The remaining worst path before repair runs from the tag SRAM's read data
to the tag check registers, across the channel between the two tag SRAMs.
The placed netlist of bank-place-4 is proved equal to the RTL
(``make equiv-bank``), and ``make check-bank`` passes. Hold, the clock
tree and routing were not run.
