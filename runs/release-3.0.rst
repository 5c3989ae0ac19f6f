Release 3.0
===========

Release 3.0 is commit ``d94ec26``, the eight-tap derivative of the 150 MHz
grade with the clock gating of release 2.1. A fresh clone of that commit,
with an empty build folder and an empty home, ran ``make signoff
SIGNOFF_CORES=12`` from @@START@@ to @@END@@. It synthesized both levels, took
the partition (run carrier-14) and the top (run demod-26) to GDS, ran the
whole sign-off of each with ``--record``, partition first, and ran every own
check beside and after them. Every step passed and make ended with status 0.
Both layouts are byte for byte those of :doc:`taps8-layout`.

Sign-off's verdicts:

.. code-block:: text

@@SIGNOFF_BLOCK@@

The own checks:

.. code-block:: text

@@OWN_BLOCK@@

@@OWN_TEXT@@

Targets
-------

@@TARGETS@@

Against release 2.1
-------------------

@@AGAINST@@

Size by unit
------------

Synthesized cells of the partition's units that changed, and of the top's
(the specification's section "Size" gives every unit):

======================  ======  ======
Unit                    2.1     3.0
======================  ======  ======
``u_subfilter_bank``    5,608   12,167
``u_ose_ifft``          1,626   1,694
other partition units   25,869  25,711
partition               33,103  39,572
``u_engine``            8,794   10,460
``u_register_bridge``   1,056   1,515
other top units         7,580   7,579
top's own               17,430  19,554
======================  ======  ======

Power by unit
-------------

@@POWER@@

Timing by unit
--------------

``make unit-slack`` on the flat sessions of each release run gives the worst
setup slack at the slow corner and the worst hold slack at the fast corner of
every unit, over the four partitions for a partition unit, in ns:

@@UNITS@@

Flat slack by clock pair
------------------------

``make flat-timing`` on the release runs (sign-off's extraction), in ns. A
pair bounded by ``set_max_delay`` has no hold check, since each of its paths
ends at a synchronizer or at data that a synchronized handshake holds.

.. code-block:: text

@@FLAT_TABLE@@

Not checked
-----------

@@NOT_CHECKED@@
