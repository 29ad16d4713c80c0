source flow/dm_cluster/setup.tcl

# the top of release 1.2 as it stands, written again beside the ECO's tile for the cluster's stream and sign-off
read_db [flow_setting ECO_START]
set folder [flow_setting FLOW_BUILD]
file mkdir $folder
write_def $folder/final.def
write_verilog $folder/final.v
