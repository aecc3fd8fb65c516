Moers-DMS
=========

The TD-SCDMA DwPTS and midamble scanner of a drive-test receiver chip, in IHP
SG13G2.

.. toctree::
   :maxdepth: 2

   plan
   interface
   clocking
   search
   estimator
   integration
   design_review
