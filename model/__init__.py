"""Bit-exact reference model of the Tarboro-MEDLL channel datapath."""
