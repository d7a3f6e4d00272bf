#pragma once

#include <map>
#include <string>
#include <string_view>
#include <vector>

namespace tympanum {

// A tab-separated table: an optional "#..." header line of key=value
// fields, a line of column names, then rows. "-" marks a missing value.
class TsvTable {
public:
  static TsvTable read(const std::string &path, bool with_header);
  static TsvTable parse(const std::string &path, std::string text, bool with_header);

  const std::string &path() const { return path_; }
  const std::map<std::string, std::string> &header() const { return header_; }
  std::string headerTag() const { return header_tag_; }

  size_t rows() const { return width_ ? cells_.size() / width_ : 0; }
  int column(const std::string &name) const;
  bool hasColumn(const std::string &name) const;

  std::string_view text(size_t row, int column) const { return cells_[row * width_ + column]; }
  std::string string(size_t row, int column) const { return std::string(text(row, column)); }
  bool missing(size_t row, int column) const { return text(row, column) == "-"; }
  double number(size_t row, int column) const;  // NaN when missing
  long integer(size_t row, int column) const;   // -1 when missing

  [[noreturn]] void fail(size_t row, const std::string &what) const;

private:
  std::string path_;
  std::string header_tag_;
  std::map<std::string, std::string> header_;
  std::vector<std::string> columns_;
  std::string text_;
  std::vector<std::string_view> cells_;
  std::vector<int> lines_;
  size_t width_ = 0;
};

class TsvWriter {
public:
  TsvWriter(const std::string &path, const std::string &header,
            const std::vector<std::string> &columns);
  ~TsvWriter();
  void row(const std::vector<std::string> &cells);
  void close();

private:
  std::string path_;
  std::string buffer_;
  bool open_ = true;
};

std::string formatNumber(double value, int decimals = 3);

}  // namespace tympanum
