Event latency
=============

Written by ``make latency`` (``scripts/latency.py``) at commit 1b9a43a, from
the 12 testbench runs of ``design.json`` in Verilator.

An event's latency counts the rising edges from the one that accepts its end
word to the first one at which its frame header is valid. Every frame took
exactly 4,608 cycles but the held ones. A frame is held when it left
later because the testbench had kept ``out_ready`` low after the east port was
last idle and before the frame's release edge. The fixed latency holds only
while ``out_ready`` is high, and the testbench fails any late frame that no such
back-pressure explains. Events whose frame a reset discarded have no row.

===============================  =====  =======  =======
events                           count  minimum  maximum
===============================  =====  =======  =======
workload run                     12     4,608    4,608
all runs, not held               103    4,608    4,608
all runs, held by back-pressure  14     4,999    12,341
all runs                         117    4,608    12,341
===============================  =====  =======  =======

==========================  =====  ==========  =======  ====
run                         event  identifier  latency  held
==========================  =====  ==========  =======  ====
+test=workload              0      ffffff      4,608    no
+test=workload              1      000000      4,608    no
+test=workload              2      a5a5a5      4,608    no
+test=workload              3      5a5a5a      4,608    no
+test=workload              4      010004      4,608    no
+test=workload              5      010005      4,608    no
+test=workload              6      010006      4,608    no
+test=workload              7      010007      4,608    no
+test=workload              8      010008      4,608    no
+test=workload              9      010009      4,608    no
+test=workload              10     01000a      4,608    no
+test=workload              11     01000b      4,608    no
+test=short_empty           0      020000      4,608    no
+test=short_empty           1      020001      4,608    no
+test=short_empty           2      020002      4,608    no
+test=short_empty           3      020003      4,608    no
+test=short_empty           4      020004      4,608    no
+test=short_empty           5      020005      4,608    no
+test=short_empty           6      020006      4,608    no
+test=short_empty           7      020007      4,608    no
+test=short_empty           8      020008      4,608    no
+test=short_empty           9      020009      4,608    no
+test=short_empty           10     02000a      4,608    no
+test=short_empty           11     02000b      4,608    no
+test=short_empty           12     02000c      4,608    no
+test=short_empty           13     02000d      4,608    no
+test=short_empty           14     02000e      4,608    no
+test=short_empty           15     02000f      4,608    no
+test=short_empty           16     020010      4,608    no
+test=short_empty           17     020011      4,608    no
+test=short_empty           18     020012      4,608    no
+test=short_empty           19     020013      4,608    no
+test=sparse                0      030000      4,608    no
+test=sparse                1      030001      4,608    no
+test=sparse                2      030002      4,608    no
+test=sparse                3      030003      4,608    no
+test=sparse                4      030004      4,608    no
+test=sparse                5      030005      4,608    no
+test=config_in_event       0      040000      4,608    no
+test=config_in_event       1      040001      4,608    no
+test=config_in_event       2      040002      4,608    no
+test=config_in_event       3      040003      4,608    no
+test=config_in_event       4      040004      4,608    no
+test=backpressure +seed=1  0      050000      4,608    no
+test=backpressure +seed=1  1      050001      4,608    no
+test=backpressure +seed=1  2      050002      4,608    no
+test=backpressure +seed=1  3      050102      4,608    no
+test=backpressure +seed=1  4      050003      4,608    no
+test=backpressure +seed=1  5      050004      5,015    yes
+test=backpressure +seed=1  6      050005      4,608    no
+test=backpressure +seed=1  7      050105      4,608    no
+test=backpressure +seed=1  8      050006      4,608    no
+test=backpressure +seed=1  9      050007      7,972    yes
+test=backpressure +seed=1  10     050008      12,341   yes
+test=backpressure +seed=1  11     050108      10,783   yes
+test=backpressure +seed=1  12     050009      5,956    yes
+test=backpressure +seed=2  0      050000      4,608    no
+test=backpressure +seed=2  1      050001      4,608    no
+test=backpressure +seed=2  2      050002      4,608    no
+test=backpressure +seed=2  3      050102      4,608    no
+test=backpressure +seed=2  4      050003      4,608    no
+test=backpressure +seed=2  5      050004      8,328    yes
+test=backpressure +seed=2  6      050005      6,488    yes
+test=backpressure +seed=2  7      050105      4,999    yes
+test=backpressure +seed=2  8      050006      4,608    no
+test=backpressure +seed=2  9      050007      7,072    yes
+test=backpressure +seed=2  10     050008      10,792   yes
+test=backpressure +seed=2  11     050108      9,234    yes
+test=backpressure +seed=2  12     050009      4,608    no
+test=idle_gap              0      060000      4,608    no
+test=idle_gap              1      060001      4,608    no
+test=idle_gap              2      060002      4,608    no
+test=config_between        0      070000      4,608    no
+test=config_between        1      070001      4,608    no
+test=config_between        2      070002      4,608    no
+test=config_between        3      070003      4,608    no
+test=config_between        4      070004      4,608    no
+test=config_between        5      070005      4,608    no
+test=config_between        6      070006      4,608    no
+test=config_between        7      070007      4,608    no
+test=config_between        8      070008      4,608    no
+test=protocol_errors       0      080000      4,608    no
+test=protocol_errors       1      080001      4,608    no
+test=protocol_errors       2      080002      4,608    no
+test=protocol_errors       3      080003      4,608    no
+test=protocol_errors       4      080004      4,608    no
+test=protocol_errors       5      080005      4,608    no
+test=reset                 0      090000      4,608    no
+test=reset                 1      090001      4,608    no
+test=reset                 2      090003      4,608    no
+test=reset                 5      090006      4,608    no
+test=reset                 6      090007      4,608    no
+test=reset                 7      090008      4,608    no
+test=reset                 8      090009      4,608    no
+test=long_events           0      0a0000      4,608    no
+test=long_events           1      0a0001      4,608    no
+test=long_events           2      0a0002      4,608    no
+test=long_events           3      0a0003      4,608    no
+test=long_events           4      0a0004      4,608    no
+test=hit_count +seed=3     0      0b0000      4,608    no
+test=hit_count +seed=3     1      0b0001      5,530    yes
+test=hit_count +seed=3     2      0b0002      7,005    yes
+test=hit_count +seed=3     3      0b0003      4,608    no
+test=hit_count +seed=3     4      0b0004      4,608    no
+test=hit_count +seed=3     5      0b0005      4,608    no
+test=hit_count +seed=3     6      0b0006      4,608    no
+test=hit_count +seed=3     7      0b0007      4,608    no
+test=hit_count +seed=3     8      0b0008      4,608    no
+test=hit_count +seed=3     9      0b0009      4,608    no
+test=hit_count +seed=3     10     0b000a      4,608    no
+test=hit_count +seed=3     11     0b000b      4,608    no
+test=hit_count +seed=3     12     0b000c      4,608    no
+test=hit_count +seed=3     13     0b000d      4,608    no
+test=hit_count +seed=3     14     0b000e      4,608    no
+test=hit_count +seed=3     15     0b000f      10,918   yes
+test=hit_count +seed=3     16     0b0010      4,608    no
+test=hit_count +seed=3     17     0b0011      4,608    no
==========================  =====  ==========  =======  ====
