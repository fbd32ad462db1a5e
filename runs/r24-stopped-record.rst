.. ============================================================================
   r24-stopped-record.rst    Record run stopped for a later RTL
   ============================================================================

##############################################
r24: record run stopped for a later RTL
##############################################

``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` started at commit ``41eb913``
on the layout of its RTL (the fold's and the engines' divisor pipelines
gated, run r23's settings; design area 24,752 um2, flow setup +31.89 ps, 3
tracks of first global route overflow, 7 hold buffers after routing). It was
stopped after about 55 minutes, with lock, lvs and corners passed and no
verdict, because the layout of the engines' multiplier gating (run r23's
method on commit ``b013e16``'s RTL) measured 113.49 mW over the workload
window with the flow's extraction, against 116.28 mW for this RTL, and so
became the candidate. Its partial ``runs/signoff.csv`` was not kept, and no
figure of this run is used elsewhere.

The proof of this RTL against release 1.1's (``make prove-gating``) ended
PROVED: 150 gates read as enables, 80,909 of 80,909 points (54,789 merged,
23,751 by SAT, 2,369 by induction), 2,840 s, 2.16 GB.
