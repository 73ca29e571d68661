==========================
Run 02: testbench bring-up
==========================

The eleven runs of the top-level testbench were run on the complete RTL
in the simulator. Every run failed its result checks, while the command,
status and ordering checks passed.

1 Cause and fix
===============

Every result disagreed with the reference model, with peaks near the
noise level. A probe of the code generator compared each chip beat with
the model's code groups for the key held in the key table and found no
difference, but the stored key ended in 32 zero bits. The parser raises
the write of the last key word and the commit of the slot in the same
cycle, so the slot copied a stale staging word. The slot now takes the
last word straight from the command bus, which also removes one 32-bit
staging register.

The recapture run also stalled, because the capture writer cleared its
capturing state one beat late and took a 1,025th beat. The writer now
stops at exactly 1,024 beats.

2 Result
========

The following table lists the runs before and after both fixes.

==============  ===========  ===========  ========================
Run             Before       After        Figure after
==============  ===========  ===========  ========================
workload        fail         pass         search_cycles 23,683
single          fail         pass         block_cycles 11,809
offset          fail         pass
spectrum        fail         pass         search_cycles 23,689
dispatch        fail         pass
backpressure    fail         pass
peaks           fail         pass
commands        fail         pass
convoy          fail         pass         search_cycles 23,682
reset           fail         pass
recapture       fail         pass
==============  ===========  ===========  ========================

The eleven runs take 9.8 s together. Mutants and coverage were not run.
