# Input stations under a name that the top does not have
dict set link_patterns input {u_xbar.g_in[%d].*}
