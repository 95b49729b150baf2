Oligoclase-DFA documents
========================

* `Specification <specification.rst>`_ gives what the block does and how it is built, with its floorplan, clocking, timing margins and verification plan.
* `Interface <interface.rst>`_ gives the ports, messages, register map and formats, and the outcome wherever requests meet.
* `Integration notes <integration.rst>`_ give the hand-off views, outline, pins, clocks, resets, port budgets, power and scan of the strip, and what is not yet signed off.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their fixes, the runs that cover them and what those runs show.
