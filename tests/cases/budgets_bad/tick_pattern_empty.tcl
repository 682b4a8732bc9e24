# the tick group under a name that no slice pin has
set groups [string map {tick* tock*} $groups]
