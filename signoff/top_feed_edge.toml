# no feed points: the supplies are fed at the top's edge pins
