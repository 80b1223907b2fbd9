inter_pred
==========

``inter_pred`` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder, built in ASAP7 as one layout with two speed grades, 1.1 GHz and 1.2 GHz. It takes coding-unit commands and templates, fetches reference windows over AXI, and returns 10-bit luma and chroma prediction after template matching, 8-tap interpolation, sequential blending of up to four hypotheses and overlapped-block blending. The decoder chip carries six copies, and each also passes the loop filter's write-back across the chip.

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   units
   integration
   power
   power_modes
   design_review
   verification
