0,/^\*D_NET \([^ ]*\) /s//*D_NET \1_net_renamed /
