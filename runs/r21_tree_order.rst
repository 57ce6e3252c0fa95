r21: tree stage in a fixed order
================================

r16, r18 and r19 ran the tree stage on the same placement (``3_5_place_dp
e944186b``) with the same log line for line, and wrote three different
databases (``43db65ab``, ``c2d72a37``, ``31cc53af``). Every later stage then
differed, so that r18 and r19, with the same inputs, reached the ECO with
different slack (+0.152 and +0.136 ns).

Cause
-----

We dumped every instance of r18's and r19's tree-stage databases with its
cell, place and orientation. The two hold the same cells at the same places,
but 42 lines differ in name: the balance step inserted the same delay cells
in another order, so they took other numbers::

    r18: clock_delay21701 sg13g2_dlygate4sd3_1 310080 729540 MX
    r19: clock_delay21701 sg13g2_dlygate4sd3_1 396000 529200 R0

The balance step walks the tree from its roots and sorts each node's
children with ``lsort -unique``. Those are odb handles, whose names hold
memory addresses, so the sort follows the allocator, and the roots came in
the order of OpenSTA's register set.

Fix and test
------------

Commit ``021ba0f`` (branch ``tree-order``) sorts roots and children by
instance and pin name. Two copies of r19's placed database ran the tree stage
with it at 8 threads, side by side::

    4_1_cts    313    1009    1c6239609c609be8a7f7
    4_1_cts    313    1006    1c6239609c609be8a7f7

The two databases are byte for byte the same (SHA-256 ``248eef89``), and
they hold the same cells at the same places as r19's, with only the names
changed. The four balance passes print the same lines as r19's.

Two runs show that the order no longer follows the allocator, but not that
nothing else does. The later stages were not run. The change moves every
later stage's result, so it stays off ``main`` until a whole run passes with
it.
