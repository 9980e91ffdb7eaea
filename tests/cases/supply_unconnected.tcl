# check: supplies
# The VDD pin of group memory 12 left off its net
set inst [[ord::get_db_block] findInst u_group.u_group_mem0.u_ram]
[$inst findITerm VDD] disconnect
