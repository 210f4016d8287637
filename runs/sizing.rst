Stream count from trial synthesis
=================================

The design was synthesized at the slow corner with the project's synthesis
script on the RTL of commit e49561d, once for each stream count, with only
``STREAMS`` in ``llx_pkg`` changed. Cells include every mapped cell,
buffers and ties too; area includes the macros.

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - Synthesized cells
     - Area (um2)
     - Distance from 85,000
   * - 5
     - 82,605
     - 34,272
     - -2,395
   * - 6
     - 84,851
     - 34,837
     - -149
   * - 7
     - 86,666
     - 35,380
     - +1,666
   * - 8
     - 87,720
     - 35,902
     - +2,720

Each stream costs about 1,000 to 2,200 cells, a generator and its share of
the issue loop, and one ``fakeregfile_128x64``. Six streams come nearest to
85,000 synthesized cells, so ``STREAMS`` is 6 and the block holds 42 macros
(36 + 6). The first count, before the link FIFOs' and the LCRC's final form,
was 136,598 cells at eight streams, most of it in unrolled CRC logic; the
LCRC was restructured before the counts above.
