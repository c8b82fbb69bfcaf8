Mousebird-IPP
=============

Mousebird-IPP is the ingress decision stage of a 3.2 Tb/s EVPN leaf switch,
with eight slices and their top logic, built in ASAP7 for 1.1 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   constraints
   design_review
   integration
