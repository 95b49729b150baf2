Oligoclase-DFA
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
