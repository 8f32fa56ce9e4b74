s/eco_connect $spare B net237/eco_connect $spare B net242/
