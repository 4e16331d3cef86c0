bank-synth-first: first synthesis of qdm_bank
=============================================

``make bank-synth`` on the RTL of commit 0f6eeb1, with the flow settings of
``flow/common/asap7_config.mk`` (slang, WC corner, empty adder map, ``-noabc``,
LVT first, DFFHQx4 barred). The same RTL was then synthesised with
``SHAPER_PROFILES`` at 16 and at 48 in work areas of their own.

.. list-table::
   :header-rows: 1

   * - SHAPER_PROFILES
     - Cells
     - Area (um2)
   * - 16
     - 23,566
     - 5,545
   * - 32
     - 24,660 (5,085 flops, 64 clock gates, 8 SRAMs)
     - 5,722 (3,475 cells, 2,247 SRAM)
   * - 48
     - 26,214
     - 5,961

Every accepted value gives more than the planned 21,000 cells, so the parameter was set to
16, the nearest (commit c270bd9), and the planned size is corrected to about 23,600 cells
after synthesis. Nothing was padded or cut. The partition was sized from the 16-profile
area at 54% starting utilisation.
