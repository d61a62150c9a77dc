.. ============================================================================
.. README.rst: table of the runs that decided something
.. ============================================================================

=================
Landfall-CMC runs
=================

Every run that decided something is listed in the following table, with
the record that explains it. Timing is the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty, as estimated from
placement with ideal clocks, so hold figures before the clock tree are not
judged. Overflow and DRC count belong to routing, which no run has reached
yet (a dot stands for "not reached"). Areas are the placed standard-cell
and macro area reported by the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - ddf0ece
     - band
     - synthesis at 6, 8 and 10 channels
     - +0.19 / +0.21 / +0.26 (estimate)
     - 0
     - .
     - .
     - .
     - 39,180 / 46,227 / 53,798 cells
     - first_synthesis.rst
   * - 2
     - 9e88252
     - band, 6 channels
     - detailed placement
     - func +0.18, shift met
     - 0
     - .
     - .
     - .
     - 859,061 um2
     - placement.rst
   * - 3
     - 9e88252
     - chip on run 2's views
     - detailed placement
     - func -6.12, shift -1.74
     - -180.50 / -831.65
     - .
     - .
     - .
     - 8,968,502 um2
     - placement.rst
   * - 4
     - f4678c8
     - chip, bounds mended
     - detailed placement
     - func +0.55, shift +5.25
     - 0
     - -0.70
     - .
     - .
     - 8,968,502 um2
     - placement.rst
   * - 5
     - see placement.rst
     - band, 6 channels
     - detailed placement
     - func +0.18, shift +0.67
     - 0
     - -0.64
     - .
     - .
     - 1,005,263 um2
     - placement.rst
   * - 6
     - see placement.rst
     - chip on run 5's views
     - detailed placement
     - func +0.29, shift +3.46
     - 0
     - -0.71
     - .
     - .
     - 9,071,274 um2
     - placement.rst

The placed layouts of runs 5 and 6 are shown in cmc_band_placed.png and
cmc_chip_placed.png.
