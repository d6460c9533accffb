library(empty) {
}
