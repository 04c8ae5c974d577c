=======================
Iskar-CJT reconstructor
=======================

``cjt_reconstructor`` turns a UE's multi-TRP Type II CSI report into one concatenated, jointly normalized precoder for
up to four TRPs of 32 ports, two layers and 19 subbands. It is hardened flat on ASAP7 at 1.0 GHz, and the SoC carries
two instances, one for each cell group. A derivative with 16 lanes, ``cjt_reconstructor16``, is hardened beside it
for a SoC that needs a full report within 6,400 cycles. Release 1.2 is the same cell in a 60% outline.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release
   release-1.1
   release-1.2
   release-1.3
   release-16
