Ritzville-XBAR
==============

Ritzville-XBAR is one plane of a fabric element: a multicast buffered crossbar
that switches cells of 1 to 8 beats of 64 bits among 8 inputs and 8 outputs at
1.06 GHz on ASAP7. Both its partition and its top level are signed off
('Integration').

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   releases
