# Flow settings of the 20-unit derivative (release 2.0)
