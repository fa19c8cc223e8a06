connect _101912_ B _000338_
