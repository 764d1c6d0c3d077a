0,/^\*1 /s/^\*1 \(.*\)$/*1 \1_net_renamed/
0,/^\*D_NET [^*]/s/^\*D_NET \([^* ][^ ]*\) /*D_NET \1_net_renamed /
