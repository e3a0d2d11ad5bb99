synth-1: first synthesis at full size
=====================================

``make synth`` maps each top-level unit to the slow library before flattening,
so that the counts below are mapped cells (kit cells, clock gates and flops as
synthesized; scan flops are swapped in at the floorplan). Buffers from ABC are
removed, and tie cells are added after this count.

=======================  ======  =====  ==========
Unit                     Cells   Flops  Area (um2)
=======================  ======  =====  ==========
``u_matched_filter``     18,611  3,835  345,308
``u_fft``                14,584  1,515  201,509
``u_accumulator``         2,148    916   56,669
``u_detector``            1,677    107   17,839
``u_queue``               1,627    527   35,923
``u_wipeoff``             1,335    152   18,492
``u_snapshot``              813    386   22,941
``u_decoder``               564    324   18,445
``u_sequencer``             398     43    4,984
``u_report_chain``          170     66
``u_config_chain``           95     36
``u_sample_chain``           50     18
``u_reset``                  14     13      642
Total                    42,086  7,938  730,246
=======================  ======  =====  ==========

``COLUMNS`` = 1024 gives 42,086 cells, 36% over the 31,000 estimate and well
inside the ceiling of 62,000. ``COLUMNS`` = 512 was not synthesized and is not
built: it takes two clocks per phase, so ``offset_cycles`` would be about 8,200,
and the specification's throughput goal of at most 4,100 allows only 1,024.

The FFT is larger than expected. Its 16 bins are computed from exact sums of 8
constant products per component, as the specification requires, with no
twiddle factoring, and carry about 1,500 pipeline flops.
