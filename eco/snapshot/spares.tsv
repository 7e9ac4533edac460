# Spare cell groups of the tapeout revision, read by eco/snapshot/eco_spares.tcl
# group	x_um	y_um	place
# Seven groups along the north band, five along the horizontal channel and four up the spine. The places keep the
# outline change's top registers within 21.2 um of a group centre, so that legalization may spread a group by a few
# micrometres and stay within 25 um.
band_0	29.0	248.0	band
band_1	73.0	248.0	band
band_2	105.0	248.0	band
band_3	116.0	248.0	band
band_4	139.0	248.0	band
band_5	167.0	248.0	band
band_6	209.0	248.0	band
channel_0	38.0	118.0	channel
channel_1	77.0	118.0	channel
channel_2	120.0	118.0	channel
channel_3	157.0	118.0	channel
channel_4	193.0	118.0	channel
spine_0	119.4	45.0	spine
spine_1	119.4	104.0	spine
spine_2	119.4	165.0	spine
spine_3	119.4	206.0	spine
# kind	master	count
# One group builds a register with an enable and a synchronous reset, an 8-bit address compare and a read-merge bit.
cell	nand2	NAND2x1_ASAP7_75t_R	5
cell	nor2	NOR2x1_ASAP7_75t_R	4
cell	or2	OR2x2_ASAP7_75t_R	2
cell	and2	AND2x2_ASAP7_75t_R	1
cell	aoi22	AOI22x1_ASAP7_75t_R	1
cell	inv	INVx1_ASAP7_75t_R	2
cell	buf	BUFx2_ASAP7_75t_R	2
cell	flop	SDFHx1_ASAP7_75t_R	1
