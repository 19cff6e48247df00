Route-lookup front end
======================

``route_lookup`` finds the leaf pointer for each key of two 64-bit key streams by a range search and
a six-level tree-bitmap walk in one of four banks, and returns the results in arrival order. It is
built in ASAP7 at 1.0 GHz as a top level with four bank partitions and one search-and-reorder
partition.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
