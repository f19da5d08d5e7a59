.. ==========================================================================
.. index.rst  Llanberis-TRB documentation index
.. ==========================================================================

=====================
Llanberis-TRB
=====================

Llanberis-TRB is the four-channel trigger-gated trace buffer of the emulation
processor die, in ASAP7 at 1.06 GHz. Its documents are listed below.

.. toctree::
   :maxdepth: 1

   specification
   interface
   design_review
   integration
   release_1.0
   release_1.1
   release_1.2
