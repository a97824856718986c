Islay-WFC
=========

Islay-WFC is the predictive Fourier wavefront controller block of the adaptive-optics
control chip, implemented on IHP SG13G2 at 103 MHz.

* `Block specification <specification.rst>`_: data flow, arithmetic, memory maps,
  resets, clocks, floorplan and power grid
* `Interface description <interface.rst>`_: ports, streams, registers and the outcome
  where requests meet
* `Integration notes <integration.rst>`_: abutment, supply taps, resets, BIST hand-off
  and the views delivered
* `Pin order <pin_order.rst>`_: the order and position of the edge pins
* `Design review <design_review.rst>`_: faults found in the plan and their fixes
