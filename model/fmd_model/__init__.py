"""Bit-exact reference model of fmd."""
