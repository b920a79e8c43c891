Dalibarda-LFE
=============

Dalibarda-LFE is the fused-layer convolution engine of the low-power vision processor.
It takes 64-pixel-wide image strips from the camera ISP, runs the first four
convolution layers of a network on them depth first, one layer in each of four
identical stages, and streams the resulting feature strips to the NPU. The engine is
built in ASAP7 for 1.0 GHz at the slow corner and is implemented in two levels: the
stage partition ``lfe_stage``, hardened once and placed four times, and the top
``lfe_top``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol
   verification
   design_review
   integration
   release_notes
