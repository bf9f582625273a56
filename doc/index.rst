Ritzville-XBAR
==============

Ritzville-XBAR is one plane of a fabric element: a multicast buffered crossbar
that switches cells of 1 to 8 beats of 64 bits among 8 inputs and 8 outputs at
1.15 GHz (release 2.0) on ASAP7. Release 1.5 is signed off at 1.06 GHz
('Release history').

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   releases
