santolina-ptr
=============

santolina-ptr is the pre-trade position-limit engine of a clearing-broker risk gateway ASIC, built in ASAP7. Two order
lanes hand it one descriptor each per cycle. The positions and limits of the trader-contract slots are held in eight
bank partitions of 512 slots. The engine checks every leg against the positions and limits of its slot and reserves the
working quantity of legs that pass. It joins the legs of calendar spreads and returns one decision per order, in order
per lane. The 870 MHz revision is signed off first, and the 900 MHz revision follows by timing ECO rounds on its routed
databases.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   models
   design_review
