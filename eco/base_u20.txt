# Base of the next metal-only ECO of the 20-unit derivative (release 2.0), as make final builds it from this tree
# with THREADS=8 (PART=u20)
# Written from a clean clone of commit 4c4a1e5 built with THREADS=8 (run u20-signoff-3), whose final DEF and GDS
# equal tree trial TT11's, built with THREADS=4 (runs/release_2_0.rst). make base-check compares the final DEF and
# GDS with these checksums and stops on a mismatch, so that a patch lands on this layout and on no other.
commit 4c4a1e5679eec12118979a7c69c7e9d357a97141
threads 8
final_def_md5 5c60f0853a6eca24a4c1ca65722ce365
gds_md5 723e5062f0b92850215bc2e60961f829
