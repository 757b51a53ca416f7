tywyn-l1 documents
==================

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Document
     - File
     - Content
   * - tywyn-l1 interface specification
     - ``interface.rst``
     - What is seen at the ports and in the registers
   * - tywyn-l1 design plan
     - ``plan.rst``
     - The specification of the implementation, with its floorplan, clocking, power, test and revisions
   * - tywyn-l1 integration notes
     - ``integration.rst``
     - Views, pins, supplies, clocks, resets and port budgets for chip integration
   * - tywyn-l1 design review
     - ``design_review.rst``
     - The faults found in the plan, with their fixes and the tests that cover them
