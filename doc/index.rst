==========
Tringa-SMA
==========

Tringa-SMA is a shared-memory cluster adapter in IHP SG13G2. It maps 64 KB
windows of a host's local bus onto the memory of other nodes in a ring of up
to 64, prefetches remote loads and gathers posted writes into 64-byte
packets.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_model
   integration
   design_review
