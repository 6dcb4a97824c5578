Hamble-PDCCH blind decoder
==========================

``pdcch_blind_decoder`` is the NR PDCCH polar blind decoder of a handset modem, built on
ASAP7 with four copies of the hardened partition ``polar_list_decoder``. This manual is
its specification and integration guide, and records its releases and their status.

.. toctree::
   :maxdepth: 2

   specification
   interface
   decoding
   model
   integration
   design_review
   releases
