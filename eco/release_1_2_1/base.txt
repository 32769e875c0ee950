# Base of the metal-only ECOs: release 1.2, as make final builds it from this tree's RTL and flow
# Its final DEF and GDS must have these checksums, recorded at release 1.2, before any patch runs on them.
commit 0a46a35444795e6c2bb28b60090d85984781f039
threads 8
final_def_md5 1a0a160bfc2a8ead2781691d0bce8673
gds_md5 7e9c7dc932243d96c6b7040f30633d30
