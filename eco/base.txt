# Base of the next metal-only ECO: release 1.3, as make final builds it from this tree with THREADS=8
# Written from release 1.3's release runs (signoff-12 and signoff-13, which built the same checksums;
# runs/release_1_3.rst). make base-check compares the final DEF and GDS with these checksums and stops on a
# mismatch, so that a patch lands on this layout and on no other.
commit 4ec1a21ecbec67dbbc440d98b61c87bfc2004d64
threads 8
final_def_md5 0c4ac588e712b22079822866d887a145
gds_md5 49e97de0043cd14de4168fdc47f32c5f
