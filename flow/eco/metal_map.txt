# CRC seen flags of the metal revision, on spare cells of the ECO revision's database
#
# Each flag is held in a spare flop, which has QN alone, so the flag reads
# inverted at QN (seen_nM). Its next state is
#   reset & (crc_error[2M] | crc_error[2M+1] | (seen & !(eco_alarm_write & wdata[8+M])))
# and it enters the read data ahead of response_rdata[8+M] as
#   D | (seen & respond & eco_select).
#
# reach UM                  the farthest a spare may stand from its target point
# define NAME EXPRESSION     a term for the lines below, written $NAME there
# signal NAME EXPRESSION     a net of the database with this function
# place NAME INSTANCES...    a target point, the mean of the instances' places
# gate NAME KIND PLACE PINS  the nearest free spare of KIND computes NAME
# flop NAME PLACE PINS       the same for a spare flop; QN=NAME names its output
# revision BIT TIE           the read mux input of the revision bit moves to this tie
#
# In PINS, a name is a signal or gate output, @INST/PIN the net now on that
# pin, and >INST/PIN a pin that leaves its net for the gate's output.
# Registers are named as in the RTL, and stand for their stored value.

# A spare farther than this from its target point (Manhattan, in um) lies
# beyond the span of the register core region (37.7 by 30 um), and the step
# stops rather than take it.
reach 30

# register decode
define respond ~u_register_file.state[2] & u_register_file.state[1] & ~u_register_file.state[0]
define eco_select u_register_file.sched_table & u_register_file.sched_entry[5] & u_register_file.sched_entry[4] & u_register_file.sched_entry[3] & u_register_file.sched_entry[2] & ~u_register_file.sched_entry[1] & ~u_register_file.sched_entry[0] & ~u_register_file.sched_word[2] & ~u_register_file.sched_word[1] & u_register_file.sched_word[0]
define commit $respond & u_register_file.u_request_sync.stage2

# nets of the database
signal reset u_reset.own_rst_n
signal respond $respond
signal eco_select $eco_select
signal write $commit & u_register_file.write & $eco_select
signal crc_error_n0 ~u_capture.crc_error[0]
signal crc_error_n1 ~u_capture.crc_error[1]
signal crc_error_n2 ~u_capture.crc_error[2]
signal crc_error_n3 ~u_capture.crc_error[3]
signal crc_error_n4 ~u_capture.crc_error[4]
signal crc_error_n5 ~u_capture.crc_error[5]
signal crc_error_n6 ~u_capture.crc_error[6]
signal crc_error_n7 ~u_capture.crc_error[7]
signal wdata8 u_register_file.wdata[8]
signal wdata9 u_register_file.wdata[9]
signal wdata10 u_register_file.wdata[10]
signal wdata11 u_register_file.wdata[11]

# target points
place member0 u_register_file.response_rdata[8] u_capture.crc_error[0] u_capture.crc_error[1]
place member1 u_register_file.response_rdata[9] u_capture.crc_error[2] u_capture.crc_error[3]
place member2 u_register_file.response_rdata[10] u_capture.crc_error[4] u_capture.crc_error[5]
place member3 u_register_file.response_rdata[11] u_capture.crc_error[6] u_capture.crc_error[7]
place read u_register_file.response_rdata[8] u_register_file.response_rdata[9] u_register_file.response_rdata[10] u_register_file.response_rdata[11]

# read select of the register, shared
gate read_select_n nand2 read A=respond B=eco_select

# member 0
gate error0 nand2 member0 A=crc_error_n0 B=crc_error_n1
gate keep0 aoi22 member0 A1=write A2=wdata8 B1=seen_n0 B2=seen_n0
gate next0 ao22 member0 A1=reset A2=error0 B1=reset B2=keep0
flop seen0 member0 D=next0 QN=seen_n0
gate read_n0 inv member0 A=@u_register_file.response_rdata[8]/D
gate read0 oai22 member0 A1=read_n0 A2=read_n0 B1=seen_n0 B2=read_select_n >u_register_file.response_rdata[8]/D

# member 1
gate error1 nand2 member1 A=crc_error_n2 B=crc_error_n3
gate keep1 aoi22 member1 A1=write A2=wdata9 B1=seen_n1 B2=seen_n1
gate next1 ao22 member1 A1=reset A2=error1 B1=reset B2=keep1
flop seen1 member1 D=next1 QN=seen_n1
gate read_n1 inv member1 A=@u_register_file.response_rdata[9]/D
gate read1 oai22 member1 A1=read_n1 A2=read_n1 B1=seen_n1 B2=read_select_n >u_register_file.response_rdata[9]/D

# member 2
gate error2 nand2 member2 A=crc_error_n4 B=crc_error_n5
gate keep2 aoi22 member2 A1=write A2=wdata10 B1=seen_n2 B2=seen_n2
gate next2 ao22 member2 A1=reset A2=error2 B1=reset B2=keep2
flop seen2 member2 D=next2 QN=seen_n2
gate read_n2 inv member2 A=@u_register_file.response_rdata[10]/D
gate read2 oai22 member2 A1=read_n2 A2=read_n2 B1=seen_n2 B2=read_select_n >u_register_file.response_rdata[10]/D

# member 3
gate error3 nand2 member3 A=crc_error_n6 B=crc_error_n7
gate keep3 aoi22 member3 A1=write A2=wdata11 B1=seen_n3 B2=seen_n3
gate next3 ao22 member3 A1=reset A2=error3 B1=reset B2=keep3
flop seen3 member3 D=next3 QN=seen_n3
gate read_n3 inv member3 A=@u_register_file.response_rdata[11]/D
gate read3 oai22 member3 A1=read_n3 A2=read_n3 B1=seen_n3 B2=read_select_n >u_register_file.response_rdata[11]/D

# revision 1 to 2
revision 0 low
revision 1 high
