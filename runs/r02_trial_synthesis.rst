r02: trial synthesis and the column count
=========================================

The full RTL was synthesized at the slow corner with registers kept by name
and polarity, at ten columns and then at eleven. The counts are synthesized
cells, memories included.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - cells
     - buffers
     - registers
     - standard-cell area
   * - 10
     - 101,098
     - about 3,950
     - 20,182
     - 1.75 mm2
   * - 11
     - 108,152
     - 4,078
     - 21,221
     - 1.85 mm2

Eleven columns lie 1,152 cells from the planned 107,000 and ten lie 5,902
below it, so ``COLUMNS`` is 11. At eleven columns S is 1,768 cycles, within
20,480 / 11 = 1,861, and at twelve it would exceed 20,480 / 12, so eleven is
also the largest count the schedule allows (review finding R10).

The top-level default of ``COLUMNS`` was set to 11, so that the testbench and
sign-off simulate the configuration that is laid out. The testbench's
``FIGURE event_interval_cycles`` then reads 1,768.
